SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SYNTH_SCRIPT = tools/synth.tcl

# options of the layout tool's own, which the flow's OpenROAD commands take
# from these variables: the tree builder's bound on skew and, where a level
# sets CTS_LEAF_SLEW, its aim for the slew at register clock pins, and repair
# of the loads of ports under case analysis (the scan enable's buffer tree)
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW)$(if $(CTS_LEAF_SLEW), -max_slew $(CTS_LEAF_SLEW))
REPAIR_TOOL_OPTIONS = -case_ports
BASE_SETTINGS += CTS_TOOL_OPTIONS REPAIR_TOOL_OPTIONS
export CTS_TOOL_OPTIONS REPAIR_TOOL_OPTIONS

# part of every stage digest, so that a new tool version redoes the stages
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version) $(shell $(PNR_EXE) -version)

define run_synthesis
env -i $(call stage_environment,1_synth) $(SYNTH_EXE) --run-record $(BUILD_DIR)/1_synth.record.json $(SYNTH_SCRIPT) \
  2>&1 | tee $(LOG_DIR)/1_synth.log
endef

# $(1) stage script, $(2) database name
define run_stage
env -i $(call stage_environment,$(2)) STAGE=$(2) $(PNR_EXE) -exit flow/$(LEVEL)/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(2).log
endef

# $(1) view script, $(2) corner, $(3) database folder, $(4) environment of its kit
define run_view
$(4) BUILD_DIR=$(3) CORNER=$(2) RC_SCALE=$(RC_SCALE_$(2)) $(PNR_EXE) -exit flow/common/views_$(1).tcl 2>&1 \
  | tee $(3)/logs/views_$(1)$(2).log
endef
