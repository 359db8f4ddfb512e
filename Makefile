LEVEL ?= feedline
THREADS ?= 8
# speed grade of the layout, empty for the 155 MHz design
GRADE ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_DIR = build/$(LEVEL)$(if $(GRADE),_$(GRADE))
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports

# kit views
# The SRAM views come from the kit's memory library, because the flow
# platform lacks the 256x32 and gives the 256x64 outputs a load limit of
# 6.4e-14 pF where the kit's own view gives 0.064 pF.
MACRO_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Sign-off reads the layout against the platform's technology LEF, whose
# via rules differ from the kit's own, so the flow uses the platform's too.
FLOW_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TECH_LEF = $(FLOW_TECH_LEF)
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
MACRO_GDS = $(foreach macro,$(MACROS),$(MACRO_DIR)/gds/$(macro).gds)
SC_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

BASE_SETTINGS = LEVEL GRADE THREADS PLATFORM_DIR MACRO_DIR DESIGN_NAME MACROS

# hand-off views of a database folder: layout, abstract, netlist, Liberty and
# parasitics per corner, constraints per mode, and the pin order
CORNERS = slow typ fast
MODES = func shift
views_in = $(addprefix $1/views/$(DESIGN_NAME),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(MODES),_$(mode).sdc) $(if $(PIN_ORDER),_pin_order.txt))

# $(1) database folder, $(2) name of the variable that holds its kit's
# environment, empty for the flow's own
define view_rules
$(1)/views:
	mkdir -p $$@ $(1)/logs

$(1)/views/$(DESIGN_NAME).gds: $(1)/6_finish.gds | $(1)/views
	cp $$< $$@

$(1)/views/$(DESIGN_NAME)_pin_order.txt: $(PIN_ORDER) | $(1)/views
	cp $$< $$@

$(1)/views/$(DESIGN_NAME)_func.sdc: $(SDC_FILE) | $(1)/views
	cp $$< $$@

$(1)/views/$(DESIGN_NAME)_shift.sdc: constraints/$(DESIGN_NAME)_shift.sdc | $(1)/views
	cp $$< $$@

$(1)/views/$(DESIGN_NAME).lef $(1)/views/$(DESIGN_NAME).v &: $(1)/6_finish.odb | $(1)/views
	$$(call run_view,abstract,,$(1),$$($(2)))

$(1)/views/$(DESIGN_NAME)_%.lib $(1)/views/$(DESIGN_NAME)_%.spef &: $(1)/6_finish.odb | $(1)/views
	$$(call run_view,timing,$$*,$(1),$$($(2)))
endef

# spare pool, the same mix at both levels; each level sets its pitch and the
# units that get clusters of their own
SPARE_PREFIX = spare_
SPARE_CELLS = sg13g2_dfrbp_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_2 2 sg13g2_mux2_2 1 \
              sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21o_2 1 sg13g2_buf_4 1
SPARE_TIE = sg13g2_tielo
SPARE_TIE_FANOUT = 8
SPARE_SETTINGS = SPARE_PREFIX SPARE_CELLS SPARE_TIE SPARE_TIE_FANOUT SPARE_PITCH SPARE_UNITS

include flow/$(LEVEL)/config.mk
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
include tools/tools.mk
-include tools/sim.mk
-include scripts/checks.mk
-include eco/eco.mk

export LEVEL THREADS PLATFORM_DIR MACRO_DIR BUILD_DIR REPORT_DIR DESIGN_NAME
export TECH_LEF SC_LEF MACRO_LEFS MACROS SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES
export RCX_RULES SET_RC_TCL SDC_FILE VERILOG_FILES
export $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS)
export $(ROUTE_SETTINGS) $(FINISH_SETTINGS)

KIT_FILES = $(FLOW_TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES) $(SET_RC_TCL) $(RCX_RULES)
COMMON_SCRIPTS = flow/common/stage.tcl flow/common/scan.tcl flow/common/tree.tcl flow/common/spares.tcl

.PHONY: signoff signoff-release all synth floorplan place cts route finish views clean-level FORCE
FORCE:

all:
	$(MAKE) LEVEL=feedline finish views
	$(MAKE) LEVEL=tracker finish views

# every level from its sources to GDS, the kit update's ECO on each, the
# metal-only PAUSE fix on each ECO database, the 165 MHz grade of both
# levels, then the sign-off command at every level, the partitions first, and
# the project's own checks on the layouts
signoff:
	$(MAKE) LEVEL=feedline finish views
	$(MAKE) LEVEL=tracker finish views
	$(MAKE) LEVEL=feedline eco
	$(MAKE) LEVEL=tracker eco
	$(MAKE) fix-source
	$(MAKE) grade-source
	$(MAKE) LEVEL=feedline metal-fix
	$(MAKE) LEVEL=tracker metal-fix
	$(MAKE) GRADE=165 LEVEL=feedline finish views
	$(MAKE) GRADE=165 LEVEL=tracker finish views
	signoff run signoff/feedline.toml $(SIGNOFF_RECORD)
	signoff run signoff/feedline_eco.toml $(SIGNOFF_RECORD)
	signoff run signoff/feedline_fix.toml $(SIGNOFF_RECORD)
	signoff run signoff/feedline_165.toml $(SIGNOFF_RECORD)
	signoff run signoff/tracker.toml $(SIGNOFF_RECORD)
	signoff run signoff/tracker_eco.toml $(SIGNOFF_RECORD)
	signoff run signoff/tracker_fix.toml $(SIGNOFF_RECORD)
	signoff run signoff/tracker_165.toml $(SIGNOFF_RECORD)
	$(MAKE) layout-checks

# The figures of every whole run are written to runs/signoff.csv, for the
# record check of later runs to compare against.
SIGNOFF_RECORD ?= --record

# the release bars at every configuration, each in a folder of its own, on
# the layouts that make signoff has built
RELEASE_CONFIGS = feedline tracker feedline_eco tracker_eco feedline_fix tracker_fix feedline_165 tracker_165

signoff-release:
	mkdir -p build/release
	status=0; for config in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out build/release/$$config > build/release/$$config.log 2>&1 || status=1; \
	  echo "$$config: $$(tail -n 1 build/release/$$config.log)"; \
	done; exit $$status

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_finish.gds

$(BUILD_DIR) $(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

# A stage runs again only when the digest of its inputs changes. The
# digest file is rewritten only then, so make sees a new date only then.
# $(1) stage, $(2) input files, $(3) settings
define stage_inputs
$(BUILD_DIR)/$(1).inputs: $(2) FORCE | $(BUILD_DIR) $(LOG_DIR) $(REPORT_DIR)
	$$(file >$$@.new,$$(foreach setting,$(BASE_SETTINGS) $(filter-out BUILD_DIR REPORT_DIR,$(STAGE_PATHS)) $(3),$$(setting)=$$($$(setting))$$(newline))$$(TOOL_VERSIONS))
	@sha256sum $(2) >>$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

define newline


endef

# A stage runs with an empty environment but for these settings, the paths
# of its input files, and the search path, so that a setting that only the
# caller's environment holds fails the stage instead of changing it unseen.
STAGE_PATHS = BUILD_DIR REPORT_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES \
              RCX_RULES SET_RC_TCL SDC_FILE VERILOG_FILES
STAGE_SETTINGS_1_synth = $(SYNTH_SETTINGS)
STAGE_SETTINGS_2_floorplan = $(FLOORPLAN_SETTINGS)
STAGE_SETTINGS_3_place = $(PLACE_SETTINGS)
STAGE_SETTINGS_4_cts = $(CTS_SETTINGS)
STAGE_SETTINGS_5_route = $(ROUTE_SETTINGS)
STAGE_SETTINGS_6_finish = $(FINISH_SETTINGS)
stage_environment = PATH='$(PATH)' $(foreach name,$(STAGE_PATHS) $(BASE_SETTINGS) $(STAGE_SETTINGS_$(1)),$(name)='$($(name))')

$(eval $(call stage_inputs,1_synth,$(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(KIT_FILES),$(STAGE_SETTINGS_1_synth)))
$(eval $(call stage_inputs,2_floorplan,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.sdc flow/$(LEVEL)/floorplan.tcl $(FLOORPLAN_SCRIPTS) $(COMMON_SCRIPTS) $(KIT_FILES),$(STAGE_SETTINGS_2_floorplan)))
$(eval $(call stage_inputs,3_place,$(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/1_synth.sdc flow/$(LEVEL)/place.tcl $(COMMON_SCRIPTS) $(KIT_FILES),$(STAGE_SETTINGS_3_place)))
$(eval $(call stage_inputs,4_cts,$(BUILD_DIR)/3_place.odb $(BUILD_DIR)/1_synth.sdc flow/$(LEVEL)/cts.tcl $(COMMON_SCRIPTS) $(KIT_FILES),$(STAGE_SETTINGS_4_cts)))
$(eval $(call stage_inputs,5_route,$(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/1_synth.sdc flow/$(LEVEL)/route.tcl $(COMMON_SCRIPTS) $(KIT_FILES),$(STAGE_SETTINGS_5_route)))
$(eval $(call stage_inputs,6_finish,$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/1_synth.sdc flow/$(LEVEL)/finish.tcl $(COMMON_SCRIPTS) $(KIT_FILES) $(SC_GDS) $(MACRO_GDS),$(STAGE_SETTINGS_6_finish)))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	$(call run_synthesis)
	cp $(SDC_FILE) $(BUILD_DIR)/1_synth.sdc

$(BUILD_DIR)/1_synth.sdc: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	$(call run_stage,floorplan,2_floorplan)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	$(call run_stage,place,3_place)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.inputs
	$(call run_stage,cts,4_cts)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.inputs
	$(call run_stage,route,5_route)

$(BUILD_DIR)/6_finish.odb: $(BUILD_DIR)/6_finish.inputs
	$(call run_stage,finish,6_finish)

# The GDS is streamed by KLayout from the finished DEF, with the layouts of
# the cells and macros put into their placeholders. KLayout takes relative
# LEF paths from the DEF's folder and drops the vias and wires that it
# cannot resolve, so every path is made absolute.
KLAYOUT_EXE ?= klayout

$(BUILD_DIR)/6_finish.gds: $(BUILD_DIR)/6_finish.odb flow/common/merge_gds.py $(SC_GDS) $(MACRO_GDS) $(GDS_LAYER_MAP)
	$(KLAYOUT_EXE) -b -r flow/common/merge_gds.py -rd def_file=$(BUILD_DIR)/6_finish.def -rd out_file=$@ \
	  -rd top_name=$(DESIGN_NAME) -rd map_file=$(GDS_LAYER_MAP) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" \
	  -rd gds_files="$(abspath $(SC_GDS) $(MACRO_GDS))" 2>&1 | tee $(LOG_DIR)/6_finish_gds.log

# pictures of the layout, drawn by OpenROAD from the DEF of a stage
PICTURE_EXE ?= openroad

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb
	PICTURE_DEF=$(BUILD_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/common/picture.tcl > $(LOG_DIR)/$*_picture.log 2>&1

# small picture of the finished layout for the run records
runs/$(DESIGN_NAME).png: $(BUILD_DIR)/6_finish.odb
	PICTURE_DEF=$(BUILD_DIR)/6_finish.def PICTURE_PNG=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/common/picture.tcl > $(LOG_DIR)/runs_picture.log 2>&1

# hand-off views, one timing view per corner and session
# The extraction rules are nominal. The RC corners scale the capacitance
# by the spread of the kit's interconnect corners.
RC_SCALE_slow = 1.12
RC_SCALE_typ = 1.0
RC_SCALE_fast = 0.88

$(eval $(call view_rules,$(BUILD_DIR),))

views: $(call views_in,$(BUILD_DIR))

clean-level:
	rm -rf $(BUILD_DIR)
