DESIGN_NAME = feedline
VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(wildcard rtl/feedline/*_pkg.sv) \
                 $(sort $(filter-out %_pkg.sv,$(wildcard rtl/feedline/*.sv)))
SDC_FILE = constraints/feedline_func.sdc
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
FLOORPLAN_SCRIPTS = flow/feedline/pins.tcl flow/feedline/pin_order.txt flow/feedline/regions.tcl flow/feedline/grid.tcl

# every stage
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
LAYOUT_DONT_USE = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
# Wire values fitted to sign-off's extraction of the routed partition, with
# the kit's via resistance. The top's fitted values read its nets heavy.
SET_RC_TCL = flow/feedline/wire_rc.tcl
# Repair keeps every edge under 0.6 ns. Size-1 inverters drove the long
# address wires to the SRAMs with edges of 0.8 ns, which the ECO's 12% more
# capacitance slowed by 1 ns.
REPAIR_MAX_SLEW = 0.6
# estimates at the RC corners that sign-off extracts
CORNER_RC_SCALE = slow $(RC_SCALE_slow) fast $(RC_SCALE_fast)
CORNER_RC_STAGES = 2_floorplan 3_place 4_cts 5_route 6_finish
# the kit's wire capacitance as first released
KIT_CAP_SCALE = 1.0
BASE_SETTINGS += MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE CORNER_RC_SCALE CORNER_RC_STAGES REPAIR_MAX_SLEW KIT_CAP_SCALE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE CORNER_RC_SCALE CORNER_RC_STAGES REPAIR_MAX_SLEW KIT_CAP_SCALE

# synthesis maps every register to the one flop that has a scan twin
# High effort gives about 1.5% less cell area than medium at the same clock,
# for half a minute of run time.
SYNTH_EFFORT = high
SYNTH_BLACKBOXES =
SYNTH_RESET_INPUTS = rst_n
DONT_USE_CELLS = $(LAYOUT_DONT_USE) sg13g2_sdfrbpq_1 sg13g2_dlygate4sd*
# timing from the constraints, and the cells chosen for the balance of
# speed and area
SYNTH_GOAL = balanced
SYNTH_PERIOD =
SYNTH_SETTINGS = SYNTH_EFFORT SYNTH_GOAL SYNTH_PERIOD SYNTH_BLACKBOXES SYNTH_RESET_INPUTS DONT_USE_CELLS

# floorplan
# The strip's budget in the physical design document leaves the partition
# 1,362.24 um of width and 1,089.48 um of height. The core keeps one site
# from the east and west edges. The floorplan moves its south edge up to
# the first whole row height, at 3.78 um, so a margin of one Metal3 track
# leaves 287 rows, up to 1,088.64 um.
DIE_WIDTH = 1362.24
DIE_HEIGHT = 1089.48
UTILIZATION_TARGET = 62
CORE_MARGIN_X = 0.48
CORE_MARGIN_Y = 0.42
SRAM_PIN_CHANNEL = 50
SRAM_REGISTER_BAND = 15
# The SRAMs' buried n-layer must keep 3.2 um from the cells' wells beside
# them (NBL.c, NBL.d), so the rows stop 4 um short of their sides.
MACRO_HALO = 1.0
MACRO_HALO_X = 4.0
PIN_ORDER = flow/feedline/pin_order.txt
SCAN_FLOP = sg13g2_sdfrbpq_1
REGION_DENSITY = 0.6
GRID_STRAP_WIDTH = 2.2
GRID_STRAP_PITCH = 75.6
MACRO_STRAP_WIDTH = 2.0
MACRO_STRAP_PITCH = 12.0
FLOORPLAN_SETTINGS = DIE_WIDTH DIE_HEIGHT UTILIZATION_TARGET CORE_MARGIN_X CORE_MARGIN_Y SRAM_PIN_CHANNEL \
                     SRAM_REGISTER_BAND MACRO_HALO MACRO_HALO_X PIN_ORDER SCAN_FLOP REGION_DENSITY GRID_STRAP_WIDTH \
                     GRID_STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH

# placement
PLACE_DENSITY = 0.70
PLACE_SEED = 1
SCAN_CHAINS = 80
SCAN_CHAIN_LIMIT = 70
RESET_PORT = rst_n
RESET_BUFFER = sg13g2_buf_8
RESET_LEAF_BUFFER = sg13g2_buf_8
SCAN_IN_DELAY = sg13g2_dlygate4sd2_1
# spare pool
# The pitch keeps every cell within reach of a cluster by the physical
# design document's budget, and the units named get clusters of their own.
SPARE_PITCH = 200
SPARE_UNITS = u_tracker_datapath. 2 u_ring_node. 1
PLACE_SETTINGS = $(SPARE_SETTINGS) SCAN_FLOP PLACE_DENSITY PLACE_SEED SCAN_CHAINS SCAN_CHAIN_LIMIT RESET_PORT RESET_BUFFER RESET_LEAF_BUFFER SCAN_IN_DELAY

# clock tree
# The physical design document derives the cells, the load share and the
# repeater distance from the clock-pin slew of 135 ps at the slow corner.
CTS_BUFFERS = sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER = sg13g2_buf_8
CTS_LOAD_SHARE = 0.04
CTS_BRANCH_REPEATER_DISTANCE = 200
CTS_GATE_BUFFER = sg13g2_buf_4
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_MAX_SKEW = 0.15
SRAM_CLOCK_BUFFER = sg13g2_buf_8
SRAM_CLOCK_REPEATER_DISTANCE = 250
SRAM_CLOCK_ADVANCE = 1.0
SRAM_CLOCK_TOLERANCE = 0.1
SRAM_CLOCK_AIM = $(SRAM_CLOCK_ADVANCE)
SRAM_CLOCK_PADS = 0
HOLD_SLACK_MARGIN = 0.1
# The routed partition is extracted at sign-off's corners, which leaves the
# flow's setup from 0.02 ns above to 0.07 ns below sign-off's on the paths
# of run co-p. The margin also holds what the kit update's ECO takes from
# the logic paths, 12% more capacitance and a second stage in every rebuilt
# cell (the correlation record derives it).
SETUP_SLACK_MARGIN = 0.4
CTS_SETTINGS = SRAM_REGISTER_BAND CTS_BUFFERS CTS_ROOT_BUFFER CTS_LOAD_SHARE CTS_BRANCH_REPEATER_DISTANCE CTS_GATE_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW SRAM_CLOCK_BUFFER \
               SRAM_CLOCK_REPEATER_DISTANCE SRAM_CLOCK_ADVANCE SRAM_CLOCK_TOLERANCE SRAM_CLOCK_AIM SRAM_CLOCK_PADS \
               HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN

# routing
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 30
ANTENNA_ROUTED_MARGIN = 0
ROUTE_SETTINGS = ROUTE_LAYER_ADJUSTMENTS ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUTED_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

# finish
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
FINISH_SETTINGS = FILL_CELLS
