DESIGN_NAME = tracker
VERILOG_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/feedline/*.sv)) \
                 $(sort $(wildcard rtl/tracker/*.sv))
SDC_FILE ?= constraints/tracker_func.sdc
MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION = feedline
FLOORPLAN_SCRIPTS = flow/tracker/pins.tcl flow/tracker/grid.tcl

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
BASE_SETTINGS += PARTITION MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE
export PARTITION MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE

# synthesis keeps the partitions as instances of their hardened views
SYNTH_EFFORT = medium
SYNTH_BLACKBOXES = $(PARTITION)
DONT_USE_CELLS = $(LAYOUT_DONT_USE) sg13g2_sdfrbpq_1 sg13g2_dlygate4sd*
SYNTH_SETTINGS = SYNTH_EFFORT SYNTH_BLACKBOXES DONT_USE_CELLS

# floorplan
DIE_HEIGHT = 1183.0
DIE_WIDTH_LIMIT = 5916.0
SOUTH_MARGIN = 15.0
PLAIN_CHANNEL = 20.0
BUS_CHANNEL_MIN = 60.0
EAST_END_WIDTH = 560.0
SRAM_PIN_CHANNEL = 40.0
MACRO_HALO = 2.0
PIN_LAYER_VERTICAL = Metal4
PIN_LAYER_HORIZONTAL = Metal3
PIN_PITCH = 1.92
SCAN_FLOP = sg13g2_sdfrbpq_1
TM2_STRAP_WIDTH = 10.0
TM2_STRAP_SPACING = 5.0
TM2_STRAP_PITCH = 120.0
TM1_STRAP_WIDTH = 4.0
TM1_STRAP_PITCH = 60.0
M4_STRAP_WIDTH = 2.0
M4_STRAP_PITCH = 60.0
SRAM_STRAP_WIDTH = 2.0
SRAM_STRAP_PITCH = 12.0
FLOORPLAN_SETTINGS = DIE_HEIGHT DIE_WIDTH_LIMIT SOUTH_MARGIN PLAIN_CHANNEL BUS_CHANNEL_MIN \
                     EAST_END_WIDTH SRAM_PIN_CHANNEL MACRO_HALO PIN_LAYER_VERTICAL \
                     PIN_LAYER_HORIZONTAL PIN_PITCH SCAN_FLOP TM2_STRAP_WIDTH TM2_STRAP_SPACING \
                     TM2_STRAP_PITCH TM1_STRAP_WIDTH TM1_STRAP_PITCH M4_STRAP_WIDTH M4_STRAP_PITCH \
                     SRAM_STRAP_WIDTH SRAM_STRAP_PITCH

# placement
PLACE_DENSITY = 0.60
PLACE_SEED = 1
TRACK_LIMIT = 0.70
PLACE_SETTINGS = PLACE_DENSITY PLACE_SEED TRACK_LIMIT
