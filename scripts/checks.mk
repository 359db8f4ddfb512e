# project checks and the CI sequence, pulled in by the Makefile

SELF := $(firstword $(MAKEFILE_LIST))
CHECKS_OUT ?= build/checks
comma := ,
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SIM_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# levels
DESIGN_JSON_feedline := designs/feedline.json
DESIGN_JSON_tracker := design.json
XCHECK_DEFINE_tracker := -DLEVEL_TRACKER
SCAN_CHAINS_feedline := 80
SCAN_CHAINS_tracker := 46
SCAN_LIMIT_feedline := 70
SCAN_LIMIT_tracker := 600
PARTITION_VIEWS := $(addprefix build/feedline/views/feedline,.lef .gds _slow.lib _typ.lib _fast.lib)
# layouts are read with the flow's technology LEF, whose via rules they use
LEFS_feedline = $(FLOW_TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)
LEFS_tracker = $(LEFS_feedline) build/feedline/views/feedline.lef
LIBS_feedline := $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
LIBS_tracker := $(LIBS_feedline) build/feedline/views/feedline_slow.lib

# the newest netlist and layout that the flow has written
newest = $(firstword $(wildcard $(addprefix build/$1/,$2)))
LAST_NETLIST_feedline = $(call newest,feedline,6_finish.v 5_route.v 4_cts.v 3_place.v 1_synth.v)
LAST_NETLIST_tracker = $(call newest,tracker,6_finish.v 5_route.v 4_cts.v 3_place.v 1_synth.v)
SCAN_NETLIST_feedline = $(call newest,feedline,6_finish.v 5_route.v 4_cts.v 3_place.v)
TOP_NETLIST_tracker = $(call newest,tracker,6_finish.v 5_route.v 4_cts.v 3_place.v)
NETLIST_MODELS_tracker =

# The ECO databases are checked as levels of their own, and the top's ECO
# runs on the ECO partition.
level_of = $(firstword $(subst _, ,$1))
SCAN_NETLIST_feedline_eco = build/feedline_eco/6_finish.v
TOP_NETLIST_tracker_eco = build/tracker_eco/6_finish.v
PARTITION_NETLIST_tracker = $(SCAN_NETLIST_feedline)
PARTITION_NETLIST_tracker_eco = $(SCAN_NETLIST_feedline_eco)
SCAN_CHAINS_feedline_eco := $(SCAN_CHAINS_feedline)
SCAN_CHAINS_tracker_eco := $(SCAN_CHAINS_tracker)
SCAN_LIMIT_feedline_eco := $(SCAN_LIMIT_feedline)
SCAN_LIMIT_tracker_eco := $(SCAN_LIMIT_tracker)
XCHECK_DEFINE_tracker_eco := $(XCHECK_DEFINE_tracker)

# The fixed databases likewise, the top's on the fixed partition, with the
# patched RTL.
SCAN_NETLIST_feedline_fix = build/feedline_fix/6_finish.v
TOP_NETLIST_tracker_fix = build/tracker_fix/6_finish.v
PARTITION_NETLIST_tracker_fix = $(SCAN_NETLIST_feedline_fix)
SCAN_CHAINS_feedline_fix := $(SCAN_CHAINS_feedline)
SCAN_CHAINS_tracker_fix := $(SCAN_CHAINS_tracker)
SCAN_LIMIT_feedline_fix := $(SCAN_LIMIT_feedline)
SCAN_LIMIT_tracker_fix := $(SCAN_LIMIT_tracker)
XCHECK_DEFINE_tracker_fix := $(XCHECK_DEFINE_tracker)
DESIGN_JSON_feedline_fix := designs/feedline_fix.json
DESIGN_JSON_tracker_fix := design_fix.json

# A speed grade's database, LEVEL_GRADE, is checked in a make of its level
# and grade (make LEVEL=tracker GRADE=165 check-floorplan-tracker_165), whose
# settings give its kit, constraints, sources and partition views. A goal
# that names such a database fails in any other make.
GRADES := $(patsubst flow/grade_%.mk,%,$(wildcard flow/grade_*.mk))
grade_of = $(filter $(GRADES),$(word 2,$(subst _, ,$1)))
in_grade = $(MAKE) -f $(SELF) LEVEL=$(call level_of,$1) GRADE=$(call grade_of,$1)
goal_database = $(lastword $(subst -, ,$1))
$(foreach goal,$(MAKECMDGOALS),$(if $(and $(call grade_of,$(call goal_database,$(goal))),$(filter-out build/$(call goal_database,$(goal)),$(BUILD_DIR))),\
  $(error $(goal) runs in make LEVEL=$(call level_of,$(call goal_database,$(goal))) GRADE=$(call grade_of,$(call goal_database,$(goal))))))

# the 165 MHz grade, the top's on the grade's partition
LAST_NETLIST_feedline_165 = $(call newest,feedline_165,6_finish.v 5_route.v 4_cts.v 3_place.v 1_synth.v)
LAST_NETLIST_tracker_165 = $(call newest,tracker_165,6_finish.v 5_route.v 4_cts.v 3_place.v 1_synth.v)
SCAN_NETLIST_feedline_165 = $(call newest,feedline_165,6_finish.v 5_route.v 4_cts.v 3_place.v)
TOP_NETLIST_tracker_165 = $(call newest,tracker_165,6_finish.v 5_route.v 4_cts.v 3_place.v)
PARTITION_NETLIST_tracker_165 = $(PARTITION_DIR)/$(PARTITION).v
SCAN_CHAINS_feedline_165 := $(SCAN_CHAINS_feedline)
SCAN_CHAINS_tracker_165 := $(SCAN_CHAINS_tracker)
SCAN_LIMIT_feedline_165 := $(SCAN_LIMIT_feedline)
SCAN_LIMIT_tracker_165 := $(SCAN_LIMIT_tracker)
XCHECK_DEFINE_tracker_165 := $(XCHECK_DEFINE_tracker)
ROUTED_DEF_feedline_165 = $(call newest,feedline_165,6_finish.def 5_route.def)
ROUTED_DEF_tracker_165 = $(call newest,tracker_165,6_finish.def 5_route.def)
LAYOUT_LEFS_feedline_165 = $(SC_LEF) $(MACRO_LEFS)
LAYOUT_LEFS_tracker_165 = $(SC_LEF) $(MACRO_LEFS)
LEFS_feedline_165 = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
LEFS_tracker_165 = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
LIBS_feedline_165 = $(SLOW_LIB_FILES)
LIBS_tracker_165 = $(SLOW_LIB_FILES)

# The top's netlist runs with the partition's netlist in every copy, as one
# flat netlist, so that its chains are shifted through all four partitions.
FLAT_NETLIST_tracker := $(CHECKS_OUT)/flat/tracker.v
FLAT_NETLIST_tracker_eco := $(CHECKS_OUT)/flat/tracker_eco.v
SCAN_NETLIST_tracker = $(FLAT_NETLIST_tracker)
SCAN_NETLIST_tracker_eco = $(FLAT_NETLIST_tracker_eco)
FLAT_NETLIST_tracker_fix := $(CHECKS_OUT)/flat/tracker_fix.v
SCAN_NETLIST_tracker_fix = $(FLAT_NETLIST_tracker_fix)
FLAT_NETLIST_tracker_165 := $(CHECKS_OUT)/flat/tracker_165.v
SCAN_NETLIST_tracker_165 = $(FLAT_NETLIST_tracker_165)

$(CHECKS_OUT)/flat/%.v: FORCE
	mkdir -p $(dir $@)
	test -n "$(PARTITION_NETLIST_$*)" && test -n "$(TOP_NETLIST_$*)"
	cat $(PARTITION_NETLIST_$*) $(TOP_NETLIST_$*) > $@.new
	grep -c '^ *feedline ' $(TOP_NETLIST_$*) | grep -qx 4
	mv $@.new $@

# RTL of a level, in a make of a speed grade the sources that its synthesis reads
rtl_files = $(if $(GRADE),printf '%s\n' $(VERILOG_FILES),python3 scripts/design_files.py $(DESIGN_JSON_$1))

# the Makefile may have pulled it in already
ifndef SIMULATE
include tools/sim.mk
endif

# A layout is read with the technology LEF that its stages used, as their
# input digest records it, because the platform's and the kit's differ in
# their via rules.
FLOW_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
layout_tech_lef = $(or $(shell sed -n 's|^[0-9a-f]*  \(.*_tech\.lef\)$$|\1|p' build/$1/$2.inputs 2>/dev/null | head -n 1),$(FLOW_TECH_LEF))
flow_setting = $(if $(call grade_of,$1),$($2),$(shell sed -n 's/^$2 *= *//p' flow/$(call level_of,$1)/config.mk))
LAYOUT_LEFS_feedline := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
LAYOUT_LEFS_tracker := $(LAYOUT_LEFS_feedline) build/feedline/views/feedline.lef
ROUTED_DEF_feedline = $(call newest,feedline,6_finish.def 5_route.def)
ROUTED_DEF_tracker = $(call newest,tracker,6_finish.def 5_route.def)

# floorplan and scan targets on the placed layout, wire layers on the routed one
check-floorplan-%:
	openroad -python scripts/check_floorplan.py --level $(call level_of,$*) \
	  --lef $(call layout_tech_lef,$*,3_place) $(addprefix --lef ,$(LAYOUT_LEFS_$*)) \
	  --def build/$*/3_place.def --floorplan build/$*/2_floorplan.def --synth build/$*/1_synth.v \
	  $(addprefix --routed ,$(ROUTED_DEF_$*)) \
	  --min-layer $(call flow_setting,$*,MIN_ROUTING_LAYER) --max-layer $(call flow_setting,$*,MAX_ROUTING_LAYER) \
	  --halo-um $(call flow_setting,$*,MACRO_HALO) --max-flops $(call flow_setting,$*,SCAN_CHAIN_LIMIT) </dev/null

# A database is read with its own kit: the ECO's with the updated
# technology LEF and the ECO partition's abstract.
database_tech_lef = $(if $(filter %_eco %_fix,$1),$(ECO_TECH_LEF),$(call layout_tech_lef,$1,6_finish))
LAYOUT_LEFS_feedline_eco := $(LAYOUT_LEFS_feedline)
LAYOUT_LEFS_tracker_eco := $(LAYOUT_LEFS_feedline) build/feedline_eco/views/feedline.lef
LAYOUT_LEFS_feedline_fix := $(LAYOUT_LEFS_feedline)
LAYOUT_LEFS_tracker_fix := $(LAYOUT_LEFS_feedline) build/feedline_fix/views/feedline.lef

# constraints of a database in a mode, a grade's own in the functional mode
mode_sdc = $(if $(and $(call grade_of,$1),$(filter func,$2)),$(SDC_FILE),constraints/$(call level_of,$1)_$2.sdc)

check-tm2-spacing: check-tm2-spacing-tracker

check-tm2-spacing-%:
	test -e build/$*/6_finish.def
	openroad -python scripts/check_tm2_spacing.py --lef $(call database_tech_lef,$*) \
	  $(addprefix --lef ,$(LAYOUT_LEFS_$*)) --def build/$*/6_finish.def </dev/null

# macros of the ECO database where the frozen one has them
MACRO_COUNT_feedline := 6
MACRO_COUNT_tracker := 8
MACRO_VIEWS_feedline := $(word 1,$(SRAM_LEFS))
MACRO_VIEWS_tracker := $(word 2,$(SRAM_LEFS)) build/feedline/views/feedline.lef
ECO_DEF ?= build/$*_eco/6_finish.def

check-eco-macros-%:
	python3 scripts/check_macros.py --frozen build/$*/6_finish.def --eco $(ECO_DEF) \
	  $(addprefix --lef ,$(MACRO_VIEWS_$*)) --count $(MACRO_COUNT_$*)

# pins of a database against its level's pin order
PIN_DEF ?= build/$*/6_finish.def

check-pin-order-%:
	python3 scripts/pin_order.py check --def $(PIN_DEF) --order $(call flow_setting,$*,PIN_ORDER)

# bad inputs that each check must refuse, for the reason planted in them
check-floorplan-bad:
	mkdir -p $(CHECKS_OUT)/cases
	! openroad -python scripts/check_floorplan.py --level feedline --lef $(FLOW_TECH_LEF) $(addprefix --lef ,$(LAYOUT_LEFS_feedline)) \
	  --def tests/cases/floorplan_bad_feedline.def --min-layer Metal2 --max-layer Metal5 --halo-um 1.0 --max-flops 70 \
	  </dev/null > $(CHECKS_OUT)/cases/floorplan.log 2>&1
	grep 'FAIL u_lane_0/u_sram_2/u_macro orientation MX is R0' $(CHECKS_OUT)/cases/floorplan.log
	grep 'iq_valid: wanted south, found north' $(CHECKS_OUT)/cases/floorplan.log
	grep 'scan_in\[0:39\]: wanted east, found west' $(CHECKS_OUT)/cases/floorplan.log
	! openroad -python scripts/check_floorplan.py --level tracker --lef $(FLOW_TECH_LEF) $(addprefix --lef ,$(LAYOUT_LEFS_tracker)) \
	  --def tests/cases/floorplan_bad_tracker.def --min-layer Metal2 --max-layer TopMetal1 --halo-um 2.0 --max-flops 600 \
	  </dev/null > $(CHECKS_OUT)/cases/floorplan_tracker.log 2>&1
	grep 'FAIL bus channel at the east edge of u_feedline_3: 3 nets on [0-2] free tracks' $(CHECKS_OUT)/cases/floorplan_tracker.log
	sed -f tests/cases/floorplan_rows_cut.sed build/feedline/2_floorplan.def > $(CHECKS_OUT)/cases/floorplan_rows_cut.def
	! openroad -python scripts/check_floorplan.py --level feedline \
	  --lef $(call layout_tech_lef,feedline,3_place) $(addprefix --lef ,$(LAYOUT_LEFS_feedline)) \
	  --def build/feedline/3_place.def --floorplan $(CHECKS_OUT)/cases/floorplan_rows_cut.def \
	  --min-layer Metal2 --max-layer Metal5 --halo-um 1.0 --max-flops 70 </dev/null > $(CHECKS_OUT)/cases/floorplan_rows_cut.log 2>&1
	grep -E 'FAIL partition starting utilization (6[3-9]|[7-9][0-9])\.[0-9]%, at most 62.0%' $(CHECKS_OUT)/cases/floorplan_rows_cut.log

check-eco-macros-refuses-moved:
	mkdir -p $(CHECKS_OUT)/cases
	sed -f tests/cases/macro_moved.sed build/feedline_eco/6_finish.def > $(CHECKS_OUT)/cases/macro_moved.def
	! $(MAKE) -f $(SELF) ECO_DEF=$(CHECKS_OUT)/cases/macro_moved.def check-eco-macros-feedline \
	  > $(CHECKS_OUT)/cases/macros.log 2>&1
	grep -E 'u_lane.u_hist_ram.u_macro: location \([0-9.]+, 0.420\), frozen \([0-9.]+, [0-9.]+\)' $(CHECKS_OUT)/cases/macros.log
	grep -F 'u_grad_ram.u_macro: orientation FS, frozen N' $(CHECKS_OUT)/cases/macros.log
	grep -F 'u_sums_ram.u_macro: status PLACED, frozen FIXED' $(CHECKS_OUT)/cases/macros.log

check-pin-order-refuses-moved:
	mkdir -p $(CHECKS_OUT)/cases
	sed -f tests/cases/pin_moved.sed build/tracker_eco/6_finish.def > $(CHECKS_OUT)/cases/pin_moved.def
	! $(MAKE) -f $(SELF) PIN_DEF=$(CHECKS_OUT)/cases/pin_moved.def check-pin-order-tracker_eco \
	  > $(CHECKS_OUT)/cases/pin_order.log 2>&1
	grep -E 'FAIL retune_data\[7\]: north Metal4 0.48, wanted north Metal4 [0-9.]+' $(CHECKS_OUT)/cases/pin_order.log
	grep -F 'FAIL pkt_valid: east Metal5 28.56, wanted east Metal3 28.56' $(CHECKS_OUT)/cases/pin_order.log

# Supply pins of a grade's finished layout against its level's frozen one,
# which sign-off's frozen table leaves out because it compares signal pins
# only.
SUPPLY_PIN_DEF ?= build/$*/6_finish.def
SUPPLY_PIN_FROZEN_DEF ?= build/$(call level_of,$*)/6_finish.def

check-supply-pins-%:
	python3 scripts/check_supply_pins.py --frozen $(SUPPLY_PIN_FROZEN_DEF) --grade $(SUPPLY_PIN_DEF)

# the grade's top with one VSS strap of its pins 3 um higher
check-supply-pins-refuses-moved:
	mkdir -p $(CHECKS_OUT)/cases
	sed -f tests/cases/supply_pin_moved.sed build/tracker_165/6_finish.def > $(CHECKS_OUT)/cases/supply_pin_moved.def
	! $(call in_grade,tracker_165) SUPPLY_PIN_DEF=$(CHECKS_OUT)/cases/supply_pin_moved.def check-supply-pins-tracker_165 \
	  > $(CHECKS_OUT)/cases/supply_pins.log 2>&1
	grep -F 'FAIL VSS port 1: shape TopMetal2 (-5915.000, 1057.860) (1.000, 1067.860) not in the frozen layout' \
	  $(CHECKS_OUT)/cases/supply_pins.log
	grep -F "FAIL VSS port 1: shape TopMetal2 (-5915.000, 1054.860) (1.000, 1064.860) missing from the grade's layout" \
	  $(CHECKS_OUT)/cases/supply_pins.log

.PHONY: check-supply-pins-refuses-moved

check-tm2-spacing-bad:
	mkdir -p $(CHECKS_OUT)/cases
	! openroad -python scripts/check_tm2_spacing.py --lef $(KIT_TECH_LEF) --def tests/cases/tm2_spacing_bad.def \
	  </dev/null > $(CHECKS_OUT)/cases/tm2.log 2>&1
	grep 'VDD at (0.00, 45.00) and VSS at (100.00, 58.00): 3.00 um apart' $(CHECKS_OUT)/cases/tm2.log

# flat timing of the top with its four partitions, next to the top timed through the partition's views,
# for the frozen hierarchy and for the ECO's under the updated kit
TIMING_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,256x64 256x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
TIMING_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach size,256x64 256x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach view,flat views,$(mode)_$(corner)_$(view))))
TIMING_PARTITION_tracker := feedline
TIMING_PARTITION_tracker_eco := feedline_eco
TIMING_PARTITION_tracker_fix := feedline_fix
TIMING_PARTITION_tracker_165 = $(patsubst build/%/views,%,$(PARTITION_DIR))
run_word = $(word $2,$(subst _, ,$1))
timing_lefs = $(call database_tech_lef,$1) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
  $(if $(filter views,$2),build/$(TIMING_PARTITION_$1)/views/feedline.lef)

# $(CHECKS_OUT)/timing/TOP/MODE_CORNER_VIEW.log, where TOP is the top's database
$(CHECKS_OUT)/timing/%.log: FORCE
	mkdir -p $(dir $@)
	MODE=$(call run_word,$(*F),1) CORNER=$(call run_word,$(*F),2) VIEW=$(call run_word,$(*F),3) \
	  LEF_FILES="$(call timing_lefs,$(*D),$(call run_word,$(*F),3))" LIB_FILES="$(TIMING_LIBS_$(call run_word,$(*F),2))" \
	  SDC=$(or $(FLAT_SDC),$(call mode_sdc,$(*D),$(call run_word,$(*F),1))) \
	  TOP_NETLIST=build/$(*D)/6_finish.v TOP_SPEF=build/$(*D)/views/tracker_$(call run_word,$(*F),2).spef \
	  PARTITION_NETLIST=build/$(TIMING_PARTITION_$(*D))/6_finish.v \
	  PARTITION_SPEF=build/$(TIMING_PARTITION_$(*D))/views/feedline_$(call run_word,$(*F),2).spef \
	  PARTITION_LIB=build/$(TIMING_PARTITION_$(*D))/views/feedline_$(call run_word,$(*F),2).lib \
	  $(STATIC_TIMING) scripts/flat_timing.tcl > $@ 2>&1 || { grep -E 'FAIL|Error' $@; exit 1; }

# A run counts only with every driver annotated, and the flat runs must
# meet setup and hold. $(1) target, $(2) the top's database
define flat_timing_rules
$(1): $$(foreach run,$$(TIMING_RUNS),$$(CHECKS_OUT)/timing/$(2)/$$(run).log)
	@printf '%-6s %-5s %-6s %10s %10s %10s %10s\n' mode corner view setup_wns setup_tns hold_wns hold_tns
	@grep -h '^FIGURE' $$^ | awk '{printf "%-6s %-5s %-6s %10s %10s %10s %10s\n", $$$$2, $$$$3, $$$$4, $$$$6, $$$$8, $$$$10, $$$$12}'
	@for log in $$^; do grep -q '^Found 0 unannotated drivers of nets' $$$$log || { echo "FAIL $$$$log: drivers without parasitics"; exit 1; }; done
	@grep -h '^FIGURE [a-z]* [a-z]* flat' $$^ | awk '$$$$6 < 0 || $$$$10 < 0 {print "FAIL " $$$$2 " " $$$$3 ": negative slack"; bad = 1} END {exit bad}'

# the slow functional run against a clock of 3 ns, which the design cannot meet
$(1)-refuses-fast-clock:
	mkdir -p $$(CHECKS_OUT)/timing_case
	! $$(MAKE) -f $$(SELF) CHECKS_OUT=$$(CHECKS_OUT)/timing_case FLAT_SDC=tests/cases/flat_timing_fast_clock.sdc \
	  TIMING_RUNS=func_slow_flat $(1) > $$(CHECKS_OUT)/timing_case/$(2).log 2>&1
	grep 'FAIL func slow: negative slack' $$(CHECKS_OUT)/timing_case/$(2).log
endef

$(eval $(call flat_timing_rules,flat-timing,tracker))
$(eval $(call flat_timing_rules,flat-timing-eco,tracker_eco))
$(eval $(call flat_timing_rules,flat-timing-fix,tracker_fix))
$(eval $(call flat_timing_rules,flat-timing-tracker_165,tracker_165))

# slew at every pin of the clock network of a finished database, in each
# mode and corner, against the specification's clock-pin limit, which is
# held at every corner, and at the slow corner with the margin that the
# physical design document derives
CLOCK_SLEW_LIMIT_PS ?= 150
CLOCK_SLEW_LIMIT_PS_slow ?= 135
CLOCK_SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))
TIMING_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach size,256x64 256x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
database_rcx_rules = $(if $(filter %_eco %_fix,$1),$(ECO_RCX_RULES),$(RCX_RULES))

# $(CHECKS_OUT)/clock_slew/DATABASE/MODE_CORNER.log
$(CHECKS_OUT)/clock_slew/%.log: FORCE
	mkdir -p $(dir $@)
	MODE=$(call run_word,$(*F),1) CORNER=$(call run_word,$(*F),2) SLEW_LIMIT_PS=$(or $(CLOCK_SLEW_LIMIT_PS_$(call run_word,$(*F),2)),$(CLOCK_SLEW_LIMIT_PS)) \
	  RC_SCALE=$(RC_SCALE_$(call run_word,$(*F),2)) SPEF_DIR=$(dir $@)spef \
	  DEF=$(or $(CLOCK_SLEW_DEF),build/$(*D)/6_finish.def) SDC=$(or $(CLOCK_SLEW_SDC),$(call mode_sdc,$(*D),$(call run_word,$(*F),1))) \
	  RCX_RULES=$(call database_rcx_rules,$(*D)) LEF_FILES="$(call timing_lefs,$(*D),$(if $(TIMING_PARTITION_$(*D)),views))" \
	  LIB_FILES="$(TIMING_LIBS_$(call run_word,$(*F),2)) $(if $(TIMING_PARTITION_$(*D)),build/$(TIMING_PARTITION_$(*D))/views/feedline_$(call run_word,$(*F),2).lib)" \
	  $(DATABASE_SCRIPT) scripts/clock_slew.tcl > $@ 2>&1 || { grep -E '^(worst|FIGURE|FAIL)|Error' $@; exit 1; }

.PRECIOUS: $(CHECKS_OUT)/clock_slew/%.log

check-clock-slew-%: $(addprefix $(CHECKS_OUT)/clock_slew/%/,$(addsuffix .log,$(CLOCK_SLEW_RUNS)))
	@grep -h '^FIGURE' $^

# the frozen partition with 100 fF more on every leaf net of its tree
check-clock-slew-refuses-heavy-leaves:
	mkdir -p $(CHECKS_OUT)/cases
	sed -f tests/cases/clock_slew_heavy_leaves.sed constraints/feedline_func.sdc > $(CHECKS_OUT)/cases/clock_slew_heavy_leaves.sdc
	! $(MAKE) -f $(SELF) CHECKS_OUT=$(CHECKS_OUT)/clock_slew_case CLOCK_SLEW_SDC=$(CHECKS_OUT)/cases/clock_slew_heavy_leaves.sdc \
	  CLOCK_SLEW_RUNS=func_slow check-clock-slew-feedline > $(CHECKS_OUT)/cases/clock_slew.log 2>&1
	grep -E 'FAIL clock slew func slow: [0-9]+ pins over 135 ps, worst [0-9.]+ ps at ' $(CHECKS_OUT)/cases/clock_slew.log

# kit update for the ECO: a copy of the platform with the new capacitances, and the banned cells
KIT_ECO_DIR ?= build/kit_eco
BANNED_LIST ?= $(KIT_ECO_DIR)/banned_cells.txt

kit-update:
	python3 scripts/kit_update.py write --out $(KIT_ECO_DIR)
	python3 scripts/kit_update.py check --out $(KIT_ECO_DIR)

kit-update-refuses-bad-copy:
	rm -rf $(CHECKS_OUT)/kit_bad
	python3 scripts/kit_update.py write --out $(CHECKS_OUT)/kit_bad
	sed -i -f tests/cases/kit_update_bad.sed $(CHECKS_OUT)/kit_bad/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(CHECKS_OUT)/kit_bad/ihp-sg13g2/IHP_rcx_patterns.rules
	! python3 scripts/kit_update.py check --out $(CHECKS_OUT)/kit_bad > $(CHECKS_OUT)/kit_bad/check.log 2>&1
	grep 'FAIL lef/sg13g2_tech.lef:263: 4.37E-05 is 1.00000 times 4.37E-05' $(CHECKS_OUT)/kit_bad/check.log
	grep 'FAIL lef/sg13g2_tech.lef:296: 5.64E-06 changed to 6.3168E-06' $(CHECKS_OUT)/kit_bad/check.log
	grep 'FAIL IHP_rcx_patterns.rules:77: 0.000167236 is 1.25440 times 0.00013332' $(CHECKS_OUT)/kit_bad/check.log

# banned instances in each level's routed database, the partition's counted into each copy at the top
BANNED_DB_feedline ?= build/feedline/5_route.odb
BANNED_DB_tracker ?= build/tracker/5_route.odb

count-banned:
	mkdir -p $(CHECKS_OUT)/banned
	DATABASE=$(BANNED_DB_feedline) BANNED_LIST=$(BANNED_LIST) COUNTS_OUT=$(CHECKS_OUT)/banned/feedline.txt \
	  $(DATABASE_SCRIPT) scripts/count_banned.tcl > $(CHECKS_OUT)/banned/feedline.log 2>&1 \
	  || { cat $(CHECKS_OUT)/banned/feedline.log; exit 1; }
	DATABASE=$(BANNED_DB_tracker) BANNED_LIST=$(BANNED_LIST) COUNTS_OUT=$(CHECKS_OUT)/banned/tracker.txt \
	  PARTITION_MASTER=feedline PARTITION_COUNTS=$(CHECKS_OUT)/banned/feedline.txt \
	  $(DATABASE_SCRIPT) scripts/count_banned.tcl > $(CHECKS_OUT)/banned/tracker.log 2>&1 \
	  || { cat $(CHECKS_OUT)/banned/tracker.log; exit 1; }
	sed -n '/^banned instances/,$$p' $(CHECKS_OUT)/banned/feedline.log $(CHECKS_OUT)/banned/tracker.log

# flow gate on the newest placed or routed layout
GATE_STAGE = $(if $(wildcard build/$1/5_route.def),route,place)
GATE_DEF = $(call newest,$1,6_finish.def 5_route.def 3_place.def)
GATE_REPORT = $(call newest,$1,reports/5_route.txt reports/3_place.txt)
flow-gate-%:
	mkdir -p $(CHECKS_OUT)/gate
	LEVEL=$* LEFS="$(LEFS_$*)" LIBS="$(LIBS_$*)" SDC=$(call mode_sdc,$*,func) PENDING=tb/pending \
	  STAGE=$(call GATE_STAGE,$*) DEF=$(call GATE_DEF,$*) TIMING_REPORT=$(call GATE_REPORT,$*) \
	  ROUTER_REPORT=build/$*/reports/5_route_drc.rpt \
	  openroad -exit scripts/flow_gate.tcl </dev/null > $(CHECKS_OUT)/gate/$*.log 2>&1; \
	  status=$$?; grep -E '^(pass|open|FAIL)|not found' $(CHECKS_OUT)/gate/$*.log; \
	  ! grep -q 'not found' $(CHECKS_OUT)/gate/$*.log && [ $$status -eq 0 ]

# the gate is seen to fail on a timing report with negative setup slack
flow-gate-refuses-negative-slack:
	mkdir -p $(CHECKS_OUT)/gate
	! LEVEL=feedline LEFS="$(LEFS_feedline)" LIBS="$(LIBS_feedline)" SDC=constraints/feedline_func.sdc PENDING=tb/pending \
	  STAGE=$(call GATE_STAGE,feedline) DEF=$(call GATE_DEF,feedline) TIMING_REPORT=tests/cases/flow_gate_negative_slack.txt \
	  ROUTER_REPORT=build/feedline/reports/5_route_drc.rpt \
	  openroad -exit scripts/flow_gate.tcl </dev/null > $(CHECKS_OUT)/gate/negative.log 2>&1
	grep '^FAIL setup slack -0.250 ns' $(CHECKS_OUT)/gate/negative.log

# CI
MUTANTS ?= 1
COVERAGE ?= 1
CI_ONLY := lock,design,bench$(if $(filter 1,$(MUTANTS)),$(comma)mutants)$(if $(filter 1,$(COVERAGE)),$(comma)coverage)
# the patched design of the metal-only fix: its bench on its RTL, while
# coverage and mutants of it run with sign-off
CI_FIX_ONLY := lock,design,bench
CI_STAGE_feedline ?= route
CI_STAGE_tracker ?= finish
CI_THREADS ?= 8
CI_VIEWS_TARGET ?= views
CI_OUT := $(CHECKS_OUT)/ci
STEP = scripts/ci_step $(CI_OUT)

# The top needs the partition's views, so the levels run one after the other,
# with the thread count of every other run so that the layouts repeat. A
# speed grade's flow is the same in a make of the grade (make GRADE=165
# ci-flow).
CI_FLOW = $(CI_OUT)/flow$(if $(GRADE),-$(GRADE))

ci-flow:
	mkdir -p $(CI_FLOW)
	( $(MAKE) -f $(SELF) LEVEL=feedline THREADS=$(CI_THREADS) $(CI_VIEWS_TARGET) $(CI_STAGE_feedline); \
	  echo $$? > $(CI_FLOW)/feedline.rc ) > $(CI_FLOW)/feedline.log 2>&1
	( [ "$$(cat $(CI_FLOW)/feedline.rc)" = 0 ] \
	    && $(MAKE) -f $(SELF) LEVEL=tracker THREADS=$(CI_THREADS) $(CI_STAGE_tracker); \
	  echo $$? > $(CI_FLOW)/tracker.rc ) > $(CI_FLOW)/tracker.log 2>&1
	tail -n 20 $(CI_FLOW)/feedline.log $(CI_FLOW)/tracker.log
	[ "$$(cat $(CI_FLOW)/feedline.rc)" = 0 ] && [ "$$(cat $(CI_FLOW)/tracker.rc)" = 0 ]

ci:
	rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	$(STEP) lock signoff lock
	$(STEP) function-feedline signoff run signoff/feedline.toml --only $(CI_ONLY) --out $(CI_OUT)/function-feedline
	$(STEP) function-tracker signoff run signoff/tracker.toml --only $(CI_ONLY) --out $(CI_OUT)/function-tracker
	$(STEP) fix-source $(MAKE) -f $(SELF) fix-source
	$(STEP) grade-source $(MAKE) -f $(SELF) grade-source
	$(STEP) kit-update $(MAKE) -f $(SELF) kit-update
	$(STEP) function-feedline_fix signoff run signoff/feedline_fix.toml --only $(CI_FIX_ONLY) --out $(CI_OUT)/function-feedline_fix
	$(STEP) function-tracker_fix signoff run signoff/tracker_fix.toml --only $(CI_FIX_ONLY) --out $(CI_OUT)/function-tracker_fix
	$(STEP) function-feedline_165 signoff run signoff/feedline_165.toml --only lock,design,bench --out $(CI_OUT)/function-feedline_165
	$(STEP) function-tracker_165 signoff run signoff/tracker_165.toml --only lock,design,bench --out $(CI_OUT)/function-tracker_165
# twelve bench runs on each of two copies, three at a time, in about two
# and a half minutes
	$(STEP) port-trace-165 $(MAKE) -f $(SELF) check-port-trace
	$(STEP) port-trace-refuses-bad $(MAKE) -f $(SELF) check-port-trace-refuses-bad
	$(STEP) reset-xcheck-feedline $(MAKE) -f $(SELF) reset-xcheck-rtl-feedline
	$(STEP) reset-xcheck-tracker $(MAKE) -f $(SELF) reset-xcheck-rtl-tracker
	$(STEP) tm2-check-refuses-bad-input $(MAKE) -f $(SELF) check-tm2-spacing-bad
	$(STEP) reset-xcheck-refuses-unreset $(MAKE) -f $(SELF) reset-xcheck-refuses-unreset
	$(STEP) kit-update-refuses-bad-copy $(MAKE) -f $(SELF) kit-update-refuses-bad-copy
# The grade's flow runs beside the 155 MHz one. Each took under 0.7 GB
# and two minutes.
	$(STEP) flow $(MAKE) -f $(SELF) ci-flow & $(STEP) flow-165 $(MAKE) -f $(SELF) GRADE=165 ci-flow & wait
	$(STEP) floorplan-check-refuses-bad-input $(MAKE) -f $(SELF) check-floorplan-bad
	$(STEP) flow-gate-feedline $(MAKE) -f $(SELF) flow-gate-feedline
	$(STEP) flow-gate-tracker $(MAKE) -f $(SELF) flow-gate-tracker
	$(STEP) flow-gate-feedline_165 $(call in_grade,feedline_165) flow-gate-feedline_165
	$(STEP) flow-gate-tracker_165 $(call in_grade,tracker_165) flow-gate-tracker_165
	$(STEP) flow-gate-refuses-negative-slack $(MAKE) -f $(SELF) flow-gate-refuses-negative-slack
	$(STEP) early-feedline signoff run signoff/feedline.toml --early build/feedline/3_place.def --out $(CI_OUT)/early-feedline
	$(STEP) early-tracker signoff run signoff/tracker.toml --early build/tracker/3_place.def --out $(CI_OUT)/early-tracker
	$(STEP) early-feedline_165 signoff run signoff/feedline_165.toml --early build/feedline_165/3_place.def --out $(CI_OUT)/early-feedline_165
	$(STEP) early-tracker_165 signoff run signoff/tracker_165.toml --early build/tracker_165/3_place.def --out $(CI_OUT)/early-tracker_165
	$(STEP) floorplan-feedline $(MAKE) -f $(SELF) check-floorplan-feedline
	$(STEP) floorplan-tracker $(MAKE) -f $(SELF) check-floorplan-tracker
	$(STEP) floorplan-feedline_165 $(call in_grade,feedline_165) check-floorplan-feedline_165
	$(STEP) floorplan-tracker_165 $(call in_grade,tracker_165) check-floorplan-tracker_165
	$(STEP) spares-feedline $(MAKE) -f $(SELF) check-spares-feedline
	$(STEP) spares-tracker $(MAKE) -f $(SELF) check-spares-tracker
	$(STEP) spares-feedline_165 $(call in_grade,feedline_165) check-spares-feedline_165
	$(STEP) spares-tracker_165 $(call in_grade,tracker_165) check-spares-tracker_165
	$(STEP) spares-check-refuses-bad-input $(MAKE) -f $(SELF) check-spares-refuses-bad-input
	$(STEP) supply-pins-feedline_165 $(call in_grade,feedline_165) check-supply-pins-feedline_165
	$(STEP) supply-pins-tracker_165 $(call in_grade,tracker_165) check-supply-pins-tracker_165
	$(STEP) supply-pins-refuses-moved $(MAKE) -f $(SELF) check-supply-pins-refuses-moved
	$(STEP) scan-shift-feedline $(MAKE) -f $(SELF) scan-shift-feedline
	$(STEP) scan-shift-tracker $(MAKE) -f $(SELF) scan-shift-tracker
	$(STEP) scan-shift-feedline_165 $(call in_grade,feedline_165) scan-shift-feedline_165
	$(STEP) scan-shift-tracker_165 $(call in_grade,tracker_165) scan-shift-tracker_165
	$(STEP) scan-shift-refuses-swapped-chains $(MAKE) -f $(SELF) scan-shift-refuses-swapped-feedline
	$(STEP) equivalence-feedline $(MAKE) -f $(SELF) equivalence-feedline
	$(STEP) equivalence-tracker $(MAKE) -f $(SELF) equivalence-tracker
	$(STEP) equivalence-feedline_165 $(call in_grade,feedline_165) equivalence-feedline_165
	$(STEP) equivalence-tracker_165 $(call in_grade,tracker_165) equivalence-tracker_165
	$(STEP) sram-advance-feedline_165 $(call in_grade,feedline_165) check-sram-advance-feedline_165
	$(STEP) sram-advance-refuses-released $(MAKE) -f $(SELF) check-sram-advance-refuses-released
	$(STEP) stage-environment-refuses-unnamed $(MAKE) -f $(SELF) stage-environment-refuses-unnamed
	scripts/ci_tally $(CI_OUT)

reset-xcheck-refuses-unreset:
	mkdir -p $(CHECKS_OUT)/xcheck
	! $(MAKE) -f $(SELF) reset-xcheck-case > $(CHECKS_OUT)/xcheck/unreset.log 2>&1
	grep 'unknown control output at cycle' $(CHECKS_OUT)/xcheck/unreset.log
	grep 'cycles with an unknown control output after reset' $(CHECKS_OUT)/xcheck/unreset.log

# the ECO partition's netlist with the reset of every flop tied off
reset-xcheck-refuses-unreset-netlist:
	mkdir -p $(CHECKS_OUT)/xcheck
	sed -f tests/cases/xcheck_unreset_netlist.sed build/feedline_eco/6_finish.v > $(CHECKS_OUT)/xcheck/unreset_feedline_eco.v
	! $(MAKE) -f $(SELF) SCAN_NETLIST_feedline_eco=$(CHECKS_OUT)/xcheck/unreset_feedline_eco.v \
	  reset-xcheck-netlist-feedline_eco > $(CHECKS_OUT)/xcheck/unreset_netlist.log 2>&1
	grep 'unknown control output at cycle' $(CHECKS_OUT)/xcheck/unreset_netlist.log
	grep 'cycles with an unknown control output after reset' $(CHECKS_OUT)/xcheck/unreset_netlist.log

# The grade's RTL must show the same values at the top's ports in every
# cycle as the PAUSE fix's, which the bench alone does not show because it
# accepts some freedom of timing. Every bench run of the grade is simulated on
# both copies with the port monitor, and the traces are compared edge by edge.
PORT_TRACE_DESIGN ?= design_165.json
PORT_TRACE_BENCH ?= tracker_tb
PORT_TRACE_INSTANCE ?= $(PORT_TRACE_BENCH).dut
PORT_TRACE_REFERENCE ?= $(FIX_SOURCE_DIR)
PORT_TRACE_CANDIDATE ?= $(GRADE_SOURCE_DIR)
PORT_TRACE_OUT ?= $(CHECKS_OUT)/port_trace
PORT_TRACE_JOBS ?= 3
PORT_TRACE_RUNS ?= $(shell python3 scripts/port_trace.py runs --design $(PORT_TRACE_DESIGN))
port_trace_setup = python3 scripts/port_trace.py setup --design $(PORT_TRACE_DESIGN) --source-from $(GRADE_SOURCE_DIR) \
  --instance $(PORT_TRACE_INSTANCE) --source $1 --out $2 tests/port_trace.sv $3

# $(PORT_TRACE_OUT)/COPY/RUN.status holds the simulator's exit status, beside RUN.log and RUN.trace
$(PORT_TRACE_OUT)/%.status:
	plusargs=$$(python3 scripts/port_trace.py plusargs --design $(PORT_TRACE_DESIGN) --run $(*F)) || exit 1; \
	$(call simulate_bench,$(@D)/files.f,$(PORT_TRACE_BENCH) port_trace,$$plusargs +port_trace=$(@D)/$(*F).trace) \
	  > $(@D)/$(*F).log 2>&1; echo $$? > $@

# The comparison runs whatever the simulations left, and fails on a missing
# status, log or trace.
check-port-trace: fix-source grade-source
	rm -rf $(PORT_TRACE_OUT)
	$(call port_trace_setup,$(PORT_TRACE_REFERENCE),$(PORT_TRACE_OUT)/reference)
	$(call port_trace_setup,$(PORT_TRACE_CANDIDATE),$(PORT_TRACE_OUT)/candidate)
	$(MAKE) -f $(SELF) -k -j $(PORT_TRACE_JOBS) \
	  $(foreach run,$(PORT_TRACE_RUNS),$(PORT_TRACE_OUT)/reference/$(run).status $(PORT_TRACE_OUT)/candidate/$(run).status); \
	python3 scripts/port_trace.py compare --design $(PORT_TRACE_DESIGN) --reference $(PORT_TRACE_OUT)/reference \
	  --candidate $(PORT_TRACE_OUT)/candidate $(addprefix --run ,$(PORT_TRACE_RUNS))

# The grade's copy with the retune arbiter's bypass taken out passes the
# workload run, and every retune request leaves the port a cycle late.
PORT_TRACE_BAD = $(CHECKS_OUT)/port_trace_bad
PORT_TRACE_BAD_FILE = rtl/tracker/retune_arbiter.sv

check-port-trace-refuses-bad: grade-source
	rm -rf $(PORT_TRACE_BAD) && mkdir -p $(PORT_TRACE_BAD)
	cp -r $(GRADE_SOURCE_DIR) $(PORT_TRACE_BAD)/src
	sed -i -f tests/cases/port_trace_bad.sed $(PORT_TRACE_BAD)/src/$(PORT_TRACE_BAD_FILE)
	! cmp -s $(GRADE_SOURCE_DIR)/$(PORT_TRACE_BAD_FILE) $(PORT_TRACE_BAD)/src/$(PORT_TRACE_BAD_FILE)
	! $(MAKE) -f $(SELF) PORT_TRACE_OUT=$(PORT_TRACE_BAD)/runs PORT_TRACE_CANDIDATE=$(PORT_TRACE_BAD)/src \
	  PORT_TRACE_RUNS=workload check-port-trace > $(PORT_TRACE_BAD)/check.log 2>&1
	grep -E "^FAIL run workload: first difference at [0-9]+ ps \(edge [0-9]+\), port retune_valid: 'b1 against 'b0$$" \
	  $(PORT_TRACE_BAD)/check.log

# SRAM energy of the workload run on both copies, from the access state of
# every SRAM at each clock edge and the kit's typical energy per edge
SRAM_ENERGY_OUT ?= $(CHECKS_OUT)/sram_energy
SRAM_ENERGY_RUN ?= workload
SRAM_ENERGY_GROUPS ?= partition=$(PORT_TRACE_INSTANCE).u_feedline_0:6 frame_buffer=$(PORT_TRACE_INSTANCE).u_frame_buffer:4
SRAM_LIBERTY_TYP ?= $(KIT)/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib
sram_energy_table = python3 scripts/sram_energy.py --title "$2" --log $(SRAM_ENERGY_OUT)/$1/$(SRAM_ENERGY_RUN).log \
  --status $(SRAM_ENERGY_OUT)/$1/$(SRAM_ENERGY_RUN).status --liberty '$(SRAM_LIBERTY_TYP)' --instance $(PORT_TRACE_INSTANCE) \
  $(addprefix --group ,$(SRAM_ENERGY_GROUPS)) \
  --period-ns $$(python3 scripts/port_trace.py plusargs --design $(PORT_TRACE_DESIGN) --run $(SRAM_ENERGY_RUN) | sed -n 's/.*+period_ns=\([0-9.]*\).*/\1/p')

sram-energy: fix-source grade-source
	rm -rf $(SRAM_ENERGY_OUT)
	$(call port_trace_setup,$(GRADE_SOURCE_DIR),$(SRAM_ENERGY_OUT)/grade,tests/sram_access_count.sv)
	$(call port_trace_setup,$(FIX_SOURCE_DIR),$(SRAM_ENERGY_OUT)/fix,tests/sram_access_count.sv)
	$(MAKE) -f $(SELF) -k -j 2 PORT_TRACE_OUT=$(SRAM_ENERGY_OUT) \
	  $(SRAM_ENERGY_OUT)/grade/$(SRAM_ENERGY_RUN).status $(SRAM_ENERGY_OUT)/fix/$(SRAM_ENERGY_RUN).status; \
	$(call sram_energy_table,grade,grade RTL ($(GRADE_SOURCE_DIR))$(comma) $(SRAM_ENERGY_RUN) run) | tee $(SRAM_ENERGY_OUT)/grade.txt; \
	grade=$${PIPESTATUS[0]}; echo; \
	$(call sram_energy_table,fix,PAUSE fix RTL ($(FIX_SOURCE_DIR))$(comma) $(SRAM_ENERGY_RUN) run) | tee $(SRAM_ENERGY_OUT)/fix.txt; \
	fix=$${PIPESTATUS[0]}; [ $$grade -eq 0 ] && [ $$fix -eq 0 ]

# the kit's typical Liberty with the read state's A_CLK energy given to the write state
SRAM_ENERGY_BAD = $(SRAM_ENERGY_OUT)/bad_liberty

sram-energy-refuses-bad-liberty: sram-energy
	rm -rf $(SRAM_ENERGY_BAD) && mkdir -p $(SRAM_ENERGY_BAD)
	for size in 256x64 256x32; do \
	  sed -f tests/cases/sram_energy_bad_liberty.sed $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$${size}_c2_bm_bist_typ_1p20V_25C.lib \
	    > $(SRAM_ENERGY_BAD)/RM_IHPSG13_1P_$${size}_c2_bm_bist_typ_1p20V_25C.lib; done
	! $(MAKE) -f $(SELF) -s SRAM_LIBERTY_TYP='$(SRAM_ENERGY_BAD)/{macro}_typ_1p20V_25C.lib' sram-energy-table-grade \
	  > $(SRAM_ENERGY_BAD)/table.log 2>&1
	grep -E '^FAIL .*RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib: state A_MEN & A_WEN & !A_REN has two A_CLK energies$$' \
	  $(SRAM_ENERGY_BAD)/table.log

sram-energy-table-%:
	$(call sram_energy_table,$*,$*)

.PHONY: check-port-trace check-port-trace-refuses-bad sram-energy sram-energy-refuses-bad-liberty

scan-shift-tracker scan-shift-swapped-tracker reset-xcheck-netlist-tracker: $(FLAT_NETLIST_tracker)
scan-shift-tracker_eco scan-shift-swapped-tracker_eco reset-xcheck-netlist-tracker_eco: $(FLAT_NETLIST_tracker_eco)
scan-shift-tracker_fix reset-xcheck-netlist-tracker_fix: $(FLAT_NETLIST_tracker_fix)
scan-shift-tracker_165 reset-xcheck-netlist-tracker_165: $(FLAT_NETLIST_tracker_165)

# equivalence of a fixed database's netlist with the patched RTL
fix-equivalence-%:
	$(MAKE) -f $(SELF) LEVEL=$* equivalence-$* LAST_NETLIST_$*=build/$*_fix/6_finish.v \
	  DESIGN_JSON_$*=$(DESIGN_JSON_$*_fix) CHECKS_OUT=build/$*_fix/checks

# equivalence of a grade's last netlist with the sources of the grade's
# synthesis
equivalence-%_165:
	$(MAKE) -f $(SELF) equivalence-$* LAST_NETLIST_$*=$(LAST_NETLIST_$*_165) CHECKS_OUT=$(CHECKS_OUT)/$*_165

# banned cells of a grade's finished database, none at either level, the
# partition's counted into each copy at the top
check-banned-%_165:
	$(MAKE) -f $(SELF) BANNED_DATABASE=build/$*_165/6_finish.odb BANNED_OUT=$(CHECKS_OUT)/banned/$*_165 \
	  BANNED_PARTITION_COUNTS=$(CHECKS_OUT)/banned/$(PARTITION)_165/banned.txt eco-count-banned

# the grade's top with the frozen partition's counts, which hold banned
# cells, in each copy
check-banned-refuses-frozen-partition:
	$(MAKE) -f $(SELF) eco-count-banned-refuses-frozen
	! $(call in_grade,tracker_165) BANNED_DATABASE=build/tracker_165/6_finish.odb BANNED_OUT=$(CHECKS_OUT)/banned_frozen/tracker_165 \
	  BANNED_PARTITION_COUNTS=$(CHECKS_OUT)/banned_frozen/banned.txt eco-count-banned > $(CHECKS_OUT)/banned_frozen/tracker_165.log 2>&1
	grep -xE 'all banned with 4 partition copies: [1-9][0-9]*' $(CHECKS_OUT)/banned_frozen/tracker_165/banned.log

# The top takes no change of its own in the fix: its fixed DEF must have the
# digest of release 1.2's ECO DEF. The same check is seen to refuse a DEF
# with one comment line added.
check-top-fix-unchanged:
	python3 scripts/db_digest.py check --record $(START_DIGESTS) --kinds def tracker_fix=$(or $(TOP_FIX_DIR),build/tracker_fix):tracker_eco

check-top-fix-unchanged-refuses-changed:
	rm -rf $(CHECKS_OUT)/top_fix_case && mkdir -p $(CHECKS_OUT)/top_fix_case
	sed -f tests/cases/start_digest_changed.sed build/tracker_fix/6_finish.def > $(CHECKS_OUT)/top_fix_case/6_finish.def
	! $(MAKE) -f $(SELF) TOP_FIX_DIR=$(CHECKS_OUT)/top_fix_case check-top-fix-unchanged > $(CHECKS_OUT)/top_fix_case/check.log 2>&1
	grep -E '^fail tracker_fix def: digest [0-9a-f]+ differs from the recorded 744fcf18008c9e2a$$' $(CHECKS_OUT)/top_fix_case/check.log

# The committed fix file is what the derivation gives from the synthesized
# netlists and the ECO database, and the derivation refuses to take the
# released netlist for the patched one.
DERIVE_FIX = python3 scripts/derive_fix.py --released build/feedline/1_synth.v --eco build/feedline_eco/6_finish.v \
  --def build/feedline_eco/6_finish.def --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fix-derived:
	mkdir -p $(CHECKS_OUT)/fix
	$(DERIVE_FIX) --patched build/feedline_fix/1_synth.v --out $(CHECKS_OUT)/fix/feedline_pause.tcl
	diff $(CHECKS_OUT)/fix/feedline_pause.tcl eco/feedline_pause.tcl

fix-derived-refuses-released:
	mkdir -p $(CHECKS_OUT)/fix
	! $(DERIVE_FIX) --patched build/feedline/1_synth.v --out $(CHECKS_OUT)/fix/released.tcl > $(CHECKS_OUT)/fix/released.log 2>&1
	grep -F 'FAIL expected exactly one added register, u_ring_node.cfg_pause, and none removed' $(CHECKS_OUT)/fix/released.log

# The fix refuses a start database whose DEF differs from release 1.2's ECO
# database by one comment line.
start-digest-refuses-changed:
	rm -rf $(CHECKS_OUT)/digest_case && mkdir -p $(CHECKS_OUT)/digest_case
	cp build/feedline_eco/6_finish.gds $(CHECKS_OUT)/digest_case/
	sed -f tests/cases/start_digest_changed.sed build/feedline_eco/6_finish.def > $(CHECKS_OUT)/digest_case/6_finish.def
	! python3 scripts/db_digest.py check --record $(START_DIGESTS) feedline_eco=$(CHECKS_OUT)/digest_case \
	  > $(CHECKS_OUT)/digest_case/check.log 2>&1
	grep -E '^fail feedline_eco def: digest [0-9a-f]+ differs from the recorded cae61a434a976eb4$$' $(CHECKS_OUT)/digest_case/check.log
	grep -E '^pass feedline_eco gds: ' $(CHECKS_OUT)/digest_case/check.log

# A stage reads only the settings that it names. The floorplan of a copy of
# the level's synthesis, with UNNAMED_SETTING left out of the stage's
# settings but set in the caller's environment, must stop where it first
# reads it. The copy keeps the dates, digest and thread count of its
# synthesis, so that synthesis does not run again.
UNNAMED_SETTING ?= DIE_WIDTH
STAGE_ENVIRONMENT_DIR = $(CHECKS_OUT)/stage_environment/$(LEVEL)

stage-environment-refuses-unnamed:
	rm -rf $(STAGE_ENVIRONMENT_DIR) && mkdir -p $(STAGE_ENVIRONMENT_DIR)
	cp -p $(addprefix build/$(LEVEL)/1_synth,.v .sdc .inputs) $(STAGE_ENVIRONMENT_DIR)/
	! $(UNNAMED_SETTING)='$($(UNNAMED_SETTING))' $(MAKE) -f $(SELF) BUILD_DIR=$(STAGE_ENVIRONMENT_DIR) \
	  THREADS=$$(sed -n 's/^ *THREADS=//p' $(STAGE_ENVIRONMENT_DIR)/1_synth.inputs) \
	  FLOORPLAN_SETTINGS="$(filter-out $(UNNAMED_SETTING),$(FLOORPLAN_SETTINGS))" floorplan > $(STAGE_ENVIRONMENT_DIR).log 2>&1
	grep -F "can't read \"::env($(UNNAMED_SETTING))\": no such element in array" $(STAGE_ENVIRONMENT_DIR).log

scan-shift-refuses-swapped-%:
	mkdir -p $(CHECKS_OUT)/scan
	! $(MAKE) -f $(SELF) scan-shift-swapped-$* > $(CHECKS_OUT)/scan/$*_swapped.log 2>&1
	grep 'chain 0: scan_out\[0\] does not repeat scan_in\[0\]' $(CHECKS_OUT)/scan/$*_swapped.log
	grep 'chain 1: scan_out\[1\] does not repeat scan_in\[1\]' $(CHECKS_OUT)/scan/$*_swapped.log

# the project's own checks on the finished layouts of both levels, run with sign-off
LAYOUT_OUT := $(CHECKS_OUT)/layout
LAYOUT_STEP = scripts/ci_step $(LAYOUT_OUT)

layout-checks:
	rm -rf $(LAYOUT_OUT) && mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_STEP) floorplan-feedline $(MAKE) -f $(SELF) check-floorplan-feedline
	$(LAYOUT_STEP) floorplan-tracker $(MAKE) -f $(SELF) check-floorplan-tracker
	$(LAYOUT_STEP) floorplan-feedline_165 $(call in_grade,feedline_165) check-floorplan-feedline_165
	$(LAYOUT_STEP) floorplan-tracker_165 $(call in_grade,tracker_165) check-floorplan-tracker_165
	$(LAYOUT_STEP) floorplan-check-refuses-bad-input $(MAKE) -f $(SELF) check-floorplan-bad
	$(LAYOUT_STEP) spares-feedline $(MAKE) -f $(SELF) check-spares-feedline
	$(LAYOUT_STEP) spares-tracker $(MAKE) -f $(SELF) check-spares-tracker
	$(LAYOUT_STEP) spares-feedline_eco $(MAKE) -f $(SELF) check-spares-feedline_eco
	$(LAYOUT_STEP) spares-tracker_eco $(MAKE) -f $(SELF) check-spares-tracker_eco
	$(LAYOUT_STEP) spares-feedline_fix $(MAKE) -f $(SELF) check-spares-feedline_fix
	$(LAYOUT_STEP) spares-tracker_fix $(MAKE) -f $(SELF) check-spares-tracker_fix
	$(LAYOUT_STEP) spares-feedline_165 $(call in_grade,feedline_165) check-spares-feedline_165
	$(LAYOUT_STEP) spares-tracker_165 $(call in_grade,tracker_165) check-spares-tracker_165
	$(LAYOUT_STEP) spares-check-refuses-bad-fix $(MAKE) -f $(SELF) check-spares-refuses-bad-fix
	$(LAYOUT_STEP) start-digest-refuses-changed $(MAKE) -f $(SELF) start-digest-refuses-changed
	$(LAYOUT_STEP) top-fix-unchanged $(MAKE) -f $(SELF) check-top-fix-unchanged
	$(LAYOUT_STEP) top-fix-unchanged-refuses-changed $(MAKE) -f $(SELF) check-top-fix-unchanged-refuses-changed
	$(LAYOUT_STEP) fix-derived $(MAKE) -f $(SELF) fix-derived
	$(LAYOUT_STEP) fix-derived-refuses-released $(MAKE) -f $(SELF) fix-derived-refuses-released
	$(LAYOUT_STEP) spares-check-refuses-bad-input $(MAKE) -f $(SELF) check-spares-refuses-bad-input
	$(LAYOUT_STEP) eco-macros-feedline $(MAKE) -f $(SELF) check-eco-macros-feedline
	$(LAYOUT_STEP) eco-macros-tracker $(MAKE) -f $(SELF) check-eco-macros-tracker
	$(LAYOUT_STEP) eco-macros-refuses-moved $(MAKE) -f $(SELF) check-eco-macros-refuses-moved
	$(LAYOUT_STEP) pin-order-feedline $(MAKE) -f $(SELF) check-pin-order-feedline
	$(LAYOUT_STEP) pin-order-feedline_eco $(MAKE) -f $(SELF) check-pin-order-feedline_eco
	$(LAYOUT_STEP) pin-order-tracker $(MAKE) -f $(SELF) check-pin-order-tracker
	$(LAYOUT_STEP) pin-order-tracker_eco $(MAKE) -f $(SELF) check-pin-order-tracker_eco
	$(LAYOUT_STEP) pin-order-feedline_165 $(call in_grade,feedline_165) check-pin-order-feedline_165
	$(LAYOUT_STEP) pin-order-tracker_165 $(call in_grade,tracker_165) check-pin-order-tracker_165
	$(LAYOUT_STEP) pin-order-refuses-moved $(MAKE) -f $(SELF) check-pin-order-refuses-moved
	$(LAYOUT_STEP) supply-pins-feedline_165 $(call in_grade,feedline_165) check-supply-pins-feedline_165
	$(LAYOUT_STEP) supply-pins-tracker_165 $(call in_grade,tracker_165) check-supply-pins-tracker_165
	$(LAYOUT_STEP) supply-pins-refuses-moved $(MAKE) -f $(SELF) check-supply-pins-refuses-moved
	$(LAYOUT_STEP) tm2-spacing $(MAKE) -f $(SELF) check-tm2-spacing-tracker
	$(LAYOUT_STEP) tm2-spacing-tracker_eco $(MAKE) -f $(SELF) check-tm2-spacing-tracker_eco
	$(LAYOUT_STEP) tm2-spacing-tracker_fix $(MAKE) -f $(SELF) check-tm2-spacing-tracker_fix
	$(LAYOUT_STEP) tm2-spacing-tracker_165 $(call in_grade,tracker_165) check-tm2-spacing-tracker_165
	$(LAYOUT_STEP) tm2-check-refuses-bad-input $(MAKE) -f $(SELF) check-tm2-spacing-bad
	$(LAYOUT_STEP) scan-shift-feedline $(MAKE) -f $(SELF) scan-shift-feedline
	$(LAYOUT_STEP) scan-shift-tracker $(MAKE) -f $(SELF) scan-shift-tracker
	$(LAYOUT_STEP) scan-shift-feedline_eco $(MAKE) -f $(SELF) scan-shift-feedline_eco
	$(LAYOUT_STEP) scan-shift-tracker_eco $(MAKE) -f $(SELF) scan-shift-tracker_eco
	$(LAYOUT_STEP) scan-shift-feedline_fix $(MAKE) -f $(SELF) scan-shift-feedline_fix
	$(LAYOUT_STEP) scan-shift-tracker_fix $(MAKE) -f $(SELF) scan-shift-tracker_fix
	$(LAYOUT_STEP) scan-shift-feedline_165 $(call in_grade,feedline_165) scan-shift-feedline_165
	$(LAYOUT_STEP) scan-shift-tracker_165 $(call in_grade,tracker_165) scan-shift-tracker_165
	$(LAYOUT_STEP) scan-shift-refuses-swapped-chains $(MAKE) -f $(SELF) scan-shift-refuses-swapped-feedline
	$(LAYOUT_STEP) scan-shift-refuses-swapped-eco-chains $(MAKE) -f $(SELF) scan-shift-refuses-swapped-feedline_eco
	$(LAYOUT_STEP) reset-xcheck-rtl-feedline $(MAKE) -f $(SELF) reset-xcheck-rtl-feedline
	$(LAYOUT_STEP) reset-xcheck-rtl-tracker $(MAKE) -f $(SELF) reset-xcheck-rtl-tracker
	$(LAYOUT_STEP) reset-xcheck-netlist-feedline $(MAKE) -f $(SELF) reset-xcheck-netlist-feedline
	$(LAYOUT_STEP) reset-xcheck-netlist-tracker $(MAKE) -f $(SELF) reset-xcheck-netlist-tracker
	$(LAYOUT_STEP) reset-xcheck-netlist-feedline_eco $(MAKE) -f $(SELF) reset-xcheck-netlist-feedline_eco
	$(LAYOUT_STEP) reset-xcheck-netlist-tracker_eco $(MAKE) -f $(SELF) reset-xcheck-netlist-tracker_eco
	$(LAYOUT_STEP) reset-xcheck-netlist-feedline_fix $(MAKE) -f $(SELF) reset-xcheck-netlist-feedline_fix
	$(LAYOUT_STEP) reset-xcheck-netlist-tracker_fix $(MAKE) -f $(SELF) reset-xcheck-netlist-tracker_fix
	$(LAYOUT_STEP) reset-xcheck-netlist-feedline_165 $(call in_grade,feedline_165) reset-xcheck-netlist-feedline_165
	$(LAYOUT_STEP) reset-xcheck-netlist-tracker_165 $(call in_grade,tracker_165) reset-xcheck-netlist-tracker_165
	$(LAYOUT_STEP) reset-xcheck-refuses-unreset $(MAKE) -f $(SELF) reset-xcheck-refuses-unreset
	$(LAYOUT_STEP) reset-xcheck-refuses-unreset-netlist $(MAKE) -f $(SELF) reset-xcheck-refuses-unreset-netlist
	$(LAYOUT_STEP) flat-timing $(MAKE) -f $(SELF) flat-timing
	$(LAYOUT_STEP) flat-timing-eco $(MAKE) -f $(SELF) flat-timing-eco
	$(LAYOUT_STEP) flat-timing-fix $(MAKE) -f $(SELF) flat-timing-fix
	$(LAYOUT_STEP) flat-timing-tracker_165 $(call in_grade,tracker_165) flat-timing-tracker_165
	$(LAYOUT_STEP) flat-timing-refuses-fast-clock $(MAKE) -f $(SELF) flat-timing-refuses-fast-clock
	$(LAYOUT_STEP) flat-timing-eco-refuses-fast-clock $(MAKE) -f $(SELF) flat-timing-eco-refuses-fast-clock
	$(LAYOUT_STEP) flat-timing-tracker_165-refuses-fast-clock $(call in_grade,tracker_165) flat-timing-tracker_165-refuses-fast-clock
	$(LAYOUT_STEP) clock-slew-feedline $(MAKE) -f $(SELF) check-clock-slew-feedline
	$(LAYOUT_STEP) clock-slew-feedline_eco $(MAKE) -f $(SELF) check-clock-slew-feedline_eco
	$(LAYOUT_STEP) clock-slew-tracker $(MAKE) -f $(SELF) check-clock-slew-tracker
	$(LAYOUT_STEP) clock-slew-tracker_eco $(MAKE) -f $(SELF) check-clock-slew-tracker_eco
	$(LAYOUT_STEP) clock-slew-feedline_fix $(MAKE) -f $(SELF) check-clock-slew-feedline_fix
	$(LAYOUT_STEP) clock-slew-tracker_fix $(MAKE) -f $(SELF) check-clock-slew-tracker_fix
	$(LAYOUT_STEP) clock-slew-feedline_165 $(call in_grade,feedline_165) check-clock-slew-feedline_165
	$(LAYOUT_STEP) clock-slew-tracker_165 $(call in_grade,tracker_165) check-clock-slew-tracker_165
	$(LAYOUT_STEP) clock-slew-refuses-heavy-leaves $(MAKE) -f $(SELF) check-clock-slew-refuses-heavy-leaves
	$(LAYOUT_STEP) eco-banned-feedline $(MAKE) -f $(SELF) LEVEL=feedline eco-count-banned
	$(LAYOUT_STEP) eco-banned-tracker $(MAKE) -f $(SELF) LEVEL=tracker eco-count-banned
	$(LAYOUT_STEP) eco-banned-refuses-frozen $(MAKE) -f $(SELF) eco-count-banned-refuses-frozen
	$(LAYOUT_STEP) banned-feedline_165 $(call in_grade,feedline_165) check-banned-feedline_165
	$(LAYOUT_STEP) banned-tracker_165 $(call in_grade,tracker_165) check-banned-tracker_165
	$(LAYOUT_STEP) banned-refuses-frozen-partition $(MAKE) -f $(SELF) check-banned-refuses-frozen-partition
	$(LAYOUT_STEP) equivalence-feedline $(MAKE) -f $(SELF) equivalence-feedline
	$(LAYOUT_STEP) equivalence-tracker $(MAKE) -f $(SELF) equivalence-tracker
	$(LAYOUT_STEP) fix-equivalence-feedline $(MAKE) -f $(SELF) fix-equivalence-feedline
	$(LAYOUT_STEP) fix-equivalence-tracker $(MAKE) -f $(SELF) fix-equivalence-tracker
	$(LAYOUT_STEP) equivalence-feedline_165 $(call in_grade,feedline_165) equivalence-feedline_165
	$(LAYOUT_STEP) equivalence-tracker_165 $(call in_grade,tracker_165) equivalence-tracker_165
	$(LAYOUT_STEP) stage-environment-refuses-unnamed $(MAKE) -f $(SELF) stage-environment-refuses-unnamed
	$(LAYOUT_STEP) kit-update-refuses-bad-copy $(MAKE) -f $(SELF) kit-update-refuses-bad-copy
	$(LAYOUT_STEP) sram-advance-feedline_165 $(call in_grade,feedline_165) check-sram-advance-feedline_165
	$(LAYOUT_STEP) sram-advance-tracker_165 $(call in_grade,tracker_165) check-sram-advance-tracker_165
	$(LAYOUT_STEP) sram-advance-refuses-released $(MAKE) -f $(SELF) check-sram-advance-refuses-released
	$(LAYOUT_STEP) release-digests $(MAKE) -f $(SELF) release-digests
	scripts/ci_tally $(LAYOUT_OUT)

# SRAM clock advance of a routed level, within its tolerance, from the route
# stage's report on the extracted layout at the slow corner
check-sram-advance-%:
	python3 scripts/check_sram_advance.py build/$*/reports/5_route_sram_clock.txt \
	  --advance $(SRAM_CLOCK_ADVANCE) --tolerance $(SRAM_CLOCK_TOLERANCE)

# release 1.2's frozen partition, whose history SRAMs routed 0.896 and 0.885 ns
check-sram-advance-refuses-released:
	mkdir -p $(CHECKS_OUT)/sram_advance
	! $(MAKE) -f $(SELF) LEVEL=feedline check-sram-advance-feedline > $(CHECKS_OUT)/sram_advance/released.log 2>&1
	grep -E '^FAIL .*u_hist_ram' $(CHECKS_OUT)/sram_advance/released.log

# release 1.2's and release 1.3's databases at the digests recorded when
# each was released
release-digests:
	python3 scripts/db_digest.py check --record $(START_DIGESTS) feedline=build/feedline tracker=build/tracker \
	  feedline_eco=build/feedline_eco tracker_eco=build/tracker_eco
	python3 scripts/db_digest.py check --record runs/fix_digests.txt feedline_fix=build/feedline_fix tracker_fix=build/tracker_fix

.PHONY: check-sram-advance-refuses-released release-digests

.PHONY: check-clock-slew-refuses-heavy-leaves flow-gate-refuses-negative-slack layout-checks ci ci-flow check-tm2-spacing check-floorplan-bad check-tm2-spacing-bad flat-timing flat-timing-refuses-fast-clock \
  flat-timing-eco flat-timing-eco-refuses-fast-clock flat-timing-fix start-digest-refuses-changed fix-derived fix-derived-refuses-released check-top-fix-unchanged check-top-fix-unchanged-refuses-changed check-eco-macros-refuses-moved check-pin-order-refuses-moved \
  reset-xcheck-refuses-unreset reset-xcheck-refuses-unreset-netlist kit-update kit-update-refuses-bad-copy count-banned \
  flat-timing-tracker_165 flat-timing-tracker_165-refuses-fast-clock check-banned-refuses-frozen-partition stage-environment-refuses-unnamed

# synthesized cell area of the partition by unit
area-by-unit: build/feedline/1_synth.v
	python3 scripts/area_by_unit.py --parts --macros "$(MACROS)" $< $(firstword $(SLOW_LIB_FILES)) \
	  | tee build/feedline/reports/1_synth_units.txt

.PHONY: area-by-unit

# Spare pool of each finished database, the ECO's against the frozen one.
# A fixed database is read with its ECO database's kit and checked against
# it, less the spares that the level's fix file takes. An empty FIX_feedline
# or FIX_tracker takes no spare. A speed grade's database holds a pool of its
# own.
spare_start = $(patsubst %_fix,%_eco,$1)
SPARE_CLUSTERS = build/$(if $(call grade_of,$1),$1,$(call level_of,$(call spare_start,$1)))/reports/spares.txt
SPARE_DEF ?= build/$*/6_finish.def
spare_frozen = $(if $(filter %_eco,$1),--frozen build/$(call level_of,$1)/6_finish.def \
  --frozen-tech-lef $(call layout_tech_lef,$(call level_of,$1),6_finish))
spare_fix = $(if $(filter %_fix,$1),--start build/$(call spare_start,$1)/6_finish.def \
  $(addprefix --fix ,$(FIX_$(patsubst %_fix,%,$1))))

check-spares-%:
	openroad -python scripts/check_spares.py --lef $(call database_tech_lef,$(call spare_start,$*)) \
	  $(addprefix --lef ,$(LAYOUT_LEFS_$(call spare_start,$*))) --def $(SPARE_DEF) --clusters $(call SPARE_CLUSTERS,$*) \
	  $(call spare_frozen,$*) $(call spare_fix,$*) \
	  --cells "$(SPARE_CELLS)" --tie $(SPARE_TIE) --fanout $(SPARE_TIE_FANOUT) --prefix $(SPARE_PREFIX) </dev/null

# one spare left out, one driving a net of the design and one flop on a chain
check-spares-refuses-bad-input:
	mkdir -p $(CHECKS_OUT)/cases
	sed -f tests/cases/spares_bad.sed build/feedline/6_finish.def > $(CHECKS_OUT)/cases/spares_bad.def
	! $(MAKE) -f $(SELF) SPARE_DEF=$(CHECKS_OUT)/cases/spares_bad.def check-spares-feedline \
	  > $(CHECKS_OUT)/cases/spares.log 2>&1
	grep -F "FAIL cluster 03 holds the mix, lacks {'sg13g2_xor2_1': 1}" $(CHECKS_OUT)/cases/spares.log
	grep -F 'FAIL spare_05_nand2_2_0/Y: connected, drives net reset_root_net' $(CHECKS_OUT)/cases/spares.log
	grep -F 'FAIL spare_07_dfrbp_2_0/D: chained, on net scan_in[1] of the scan chains' $(CHECKS_OUT)/cases/spares.log

# the fixed partition with one spare connected that its fix leaves out, one
# taken pin on another net and one connection of the fix dropped
check-spares-refuses-bad-fix:
	mkdir -p $(CHECKS_OUT)/cases
	sed -f tests/cases/spares_fix_bad.sed build/feedline_fix/6_finish.def > $(CHECKS_OUT)/cases/spares_fix_bad.def
	! $(MAKE) -f $(SELF) SPARE_DEF=$(CHECKS_OUT)/cases/spares_fix_bad.def check-spares-feedline_fix \
	  > $(CHECKS_OUT)/cases/spares_fix.log 2>&1
	grep -F 'FAIL spare_20_nand2_2_0/A: connected to net pause, not to a tie cell of the pool, not named by the fix' \
	  $(CHECKS_OUT)/cases/spares_fix.log
	grep -F 'FAIL spare_20_mux2_2_0/S: on net _04604_, the fix names net1480' $(CHECKS_OUT)/cases/spares_fix.log
	grep -F 'FAIL spare_14_a21o_2_0/A2: open, the fix names pause_issue_n' $(CHECKS_OUT)/cases/spares_fix.log

.PHONY: check-spares-refuses-bad-fix
