# 165 MHz speed grade
# A new layout of the same outline and top-level pins, built on the updated
# kit from synthesis on, from the released RTL with the PAUSE patch and the
# grade's own RTL patch applied.
# Only the settings below differ from the level's own.

# RTL of record
GRADE_SOURCE_DIR = build/grade_src
VERILOG_FILES := $(addprefix $(GRADE_SOURCE_DIR)/,$(VERILOG_FILES))
$(VERILOG_FILES): $(GRADE_SOURCE_DIR)/.applied ;

# core clock at 6.060 ns
SDC_FILE = constraints/$(DESIGN_NAME)_165_func.sdc

# updated kit: its technology LEF and extraction rules, its 12% more wire
# capacitance on Metal1 to Metal5 in the estimates, and no banned cell
KIT_ECO_DIR ?= build/kit_eco
FLOW_TECH_LEF = $(KIT_ECO_DIR)/ihp-sg13g2/lef/sg13g2_tech.lef
RCX_RULES = $(KIT_ECO_DIR)/ihp-sg13g2/IHP_rcx_patterns.rules
KIT_CAP_SCALE = $(shell sed -n 's/^FACTOR = //p' scripts/kit_update.py)
BANNED_CELLS = $(shell sed -n '/^BANNED_CELLS/,/]/p' scripts/kit_update.py | grep -o 'sg13g2_[a-z0-9_]*')
LAYOUT_DONT_USE += $(BANNED_CELLS)

include flow/$(LEVEL)/grade_165.mk

# Sign-off read an antenna ratio of 218 against 200 on a partition's SRAM
# address wire that the router's own check read at 195 (run g165-4), so the
# routed wires of both levels are repaired to 20% under the rule.
ANTENNA_ROUTED_MARGIN = 20
