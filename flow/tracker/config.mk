DESIGN_NAME = tracker
VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/feedline/*.sv)) \
                 $(sort $(wildcard rtl/tracker/*.sv))
SDC_FILE = constraints/tracker_func.sdc
MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION = feedline
FLOORPLAN_SCRIPTS = flow/tracker/pins.tcl flow/tracker/pin_order.txt flow/tracker/grid.tcl

# The frame buffer SRAM is not among the platform's views, so its views come
# from the kit, and the partition's from its own build.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION_DIR ?= build/$(PARTITION)/views
MACRO_LEFS = $(SRAM_DIR)/lef/$(MACROS).lef $(PARTITION_DIR)/$(PARTITION).lef
MACRO_GDS = $(SRAM_DIR)/gds/$(MACROS).gds $(PARTITION_DIR)/$(PARTITION).gds
SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_DIR)/lib/$(MACROS)_slow_1p08V_125C.lib $(PARTITION_DIR)/$(PARTITION)_slow.lib
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(SRAM_DIR)/lib/$(MACROS)_fast_1p32V_m55C.lib $(PARTITION_DIR)/$(PARTITION)_fast.lib
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(SRAM_DIR)/lib/$(MACROS)_typ_1p20V_25C.lib $(PARTITION_DIR)/$(PARTITION)_typ.lib

# every stage
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal1
LAYOUT_DONT_USE = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
# Wire values fitted to sign-off's extraction of the routed top, with the
# kit's via resistance, in place of the platform's.
SET_RC_TCL = flow/common/wire_rc.tcl
# Estimates are scaled to sign-off's RC corners from the clock tree on.
# Scaled at placement, the repairs filled the bus channel past its 70% of
# tracks at the east partition. Nominal after the tree, the repairs left
# size-1 repeaters on the channel links that sign-off read 0.48 ns later.
CORNER_RC_SCALE = slow $(RC_SCALE_slow) fast $(RC_SCALE_fast)
CORNER_RC_STAGES = 4_cts 5_route 6_finish
# Repair keeps every edge under 0.6 ns, as at the partition. Releases 1.0 to
# 1.2 were built by make signoff, whose first make reads the partition's
# settings and hands them to the top's make in its environment, so the top
# was repaired to this value there and to the library's limit when it was
# built alone. Set here, it holds however the top is built.
REPAIR_MAX_SLEW = 0.6
# the kit's wire capacitance as first released
KIT_CAP_SCALE = 1.0
BASE_SETTINGS += PARTITION MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE CORNER_RC_SCALE CORNER_RC_STAGES REPAIR_MAX_SLEW KIT_CAP_SCALE
export PARTITION MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE CORNER_RC_SCALE CORNER_RC_STAGES REPAIR_MAX_SLEW KIT_CAP_SCALE

# synthesis keeps the partitions as instances of their hardened views
SYNTH_EFFORT = medium
SYNTH_BLACKBOXES = $(PARTITION)
SYNTH_RESET_INPUTS = rst_n ring_rst_n
DONT_USE_CELLS = $(LAYOUT_DONT_USE) sg13g2_sdfrbpq_1 sg13g2_dlygate4sd*
# timing from the constraints, and the cells chosen for the balance of
# speed and area
SYNTH_GOAL = balanced
SYNTH_PERIOD =
SYNTH_SETTINGS = SYNTH_EFFORT SYNTH_GOAL SYNTH_PERIOD SYNTH_BLACKBOXES SYNTH_RESET_INPUTS DONT_USE_CELLS

# floorplan
# The die is the largest 5:1 strip within 7 mm2. The margins and channels
# are derived in the physical design document, and the east end takes what
# the partitions leave of the width.
DIE_WIDTH = 5916.0
DIE_HEIGHT = 1183.0
SOUTH_MARGIN = 11.34
WEST_CHANNEL = 2.88
PLAIN_CHANNEL = 10.56
BUS_CHANNEL_MIN = 81.8
BUS_CHANNEL_ROWS = 8
SRAM_PIN_CHANNEL = 40.0
MACRO_HALO = 2.0
PIN_ORDER = flow/tracker/pin_order.txt
SCAN_FLOP = sg13g2_sdfrbpq_1
TM2_STRAP_WIDTH = 10.0
TM2_STRAP_SPACING = 5.0
TM2_STRAP_PITCH = 60.0
TM2_STRAP_WIDEN = 0
TM1_STRAP_WIDTH = 4.0
TM1_STRAP_PITCH = 60.0
M4_STRAP_WIDTH = 2.0
M4_STRAP_PITCH = 60.0
MARGIN_STRAP_WIDTH = 3.0
MARGIN_STRAP_SPACING = 2.5
SRAM_STRAP_WIDTH = 2.0
SRAM_STRAP_PITCH = 12.0
FLOORPLAN_SETTINGS = DIE_WIDTH DIE_HEIGHT SOUTH_MARGIN WEST_CHANNEL PLAIN_CHANNEL BUS_CHANNEL_MIN BUS_CHANNEL_ROWS \
                     SRAM_PIN_CHANNEL MACRO_HALO PIN_ORDER SCAN_FLOP TM2_STRAP_WIDTH TM2_STRAP_SPACING \
                     TM2_STRAP_PITCH TM2_STRAP_WIDEN TM1_STRAP_WIDTH TM1_STRAP_PITCH M4_STRAP_WIDTH M4_STRAP_PITCH \
                     MARGIN_STRAP_WIDTH MARGIN_STRAP_SPACING SRAM_STRAP_WIDTH SRAM_STRAP_PITCH

# placement
PLACE_DENSITY = 0.75
PLACE_SEED = 1
SCAN_FIRST_CHAIN = 40
SCAN_CHAINS = 6
SCAN_CHAIN_LIMIT = 600
MAX_WIRE_LENGTH = 600
TRACK_LIMIT = 0.70
CHANNEL_REPEATER = sg13g2_buf_8
CHANNEL_REPEATER_PITCH = 600
# spare pool
# The pitch keeps every cell within reach of a cluster by the physical
# design document's budget, and the units named get clusters of their own.
SPARE_PITCH = 200
SPARE_UNITS = u_sequencer. 1 u_retune_arbiter. 1 u_ring_master. 1
# The IQ nets are kept from repair, so their buffers are delay cells that
# give the hold into the partitions' IQ registers, which flat timing read
# 0.019 ns short with size-2 buffers.
IQ_BUFFER = sg13g2_dlygate4sd1_1
PLACE_SETTINGS = $(SPARE_SETTINGS) SCAN_FLOP IQ_BUFFER BUS_CHANNEL_ROWS PLAIN_CHANNEL PLACE_DENSITY PLACE_SEED SCAN_FIRST_CHAIN SCAN_CHAINS SCAN_CHAIN_LIMIT MAX_WIRE_LENGTH \
                 TRACK_LIMIT CHANNEL_REPEATER CHANNEL_REPEATER_PITCH

# clock tree
CTS_BUFFERS = sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER = sg13g2_buf_8
CTS_LOAD_SHARE = 0.04
CTS_BRANCH_REPEATER_DISTANCE = 200
CTS_GATE_BUFFER = sg13g2_buf_4
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_MAX_SKEW = 0.15
# The frame buffer SRAMs stay on the register tree.
SRAM_CLOCK_ADVANCE = 0
SRAM_CLOCK_TOLERANCE = 0.1
SRAM_CLOCK_BUFFER = sg13g2_buf_8
# A buffer 886 um from its SRAM gave 188 ps at the clock pin, so the taps
# stand within the partition's repeater distance of their SRAM.
SRAM_CLOCK_REACH = 250
SRAM_CLOCK_PADS = 4
# The estimates at global route read hold into the frame buffer SRAMs about
# 0.08 ns better than the routed layout does (0.110 against 0.027 ns at
# A_DIN[1] of the third SRAM), so hold is repaired with that much more.
HOLD_SLACK_MARGIN = 0.18
# The routed layout is extracted at sign-off's corners, which leaves the
# flow within 0.05 ns of sign-off on the channel paths of run rel-1.
SETUP_SLACK_MARGIN = 0.1
CTS_SETTINGS = CTS_BUFFERS CTS_ROOT_BUFFER CTS_LOAD_SHARE CTS_BRANCH_REPEATER_DISTANCE CTS_GATE_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
               SRAM_CLOCK_ADVANCE SRAM_CLOCK_TOLERANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_REACH SRAM_CLOCK_PADS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN

# routing
ANTENNA_CELL = sg13g2_antennanp
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1 TopMetal1 0.1
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 30
ANTENNA_ROUTED_MARGIN = 0
ROUTE_SETTINGS = ANTENNA_CELL ROUTE_LAYER_ADJUSTMENTS ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUTED_MARGIN \
                 HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SRAM_CLOCK_ADVANCE

# finish
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
FINISH_SETTINGS = FILL_CELLS
