# project checks and the CI sequence, pulled in by the Makefile

SELF := $(firstword $(MAKEFILE_LIST))
CHECKS_OUT := build/checks
comma := ,
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SIM_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# levels
DESIGN_JSON_feedline := designs/feedline.json
DESIGN_JSON_tracker := design.json
XCHECK_DEFINE_tracker := -DLEVEL_TRACKER
SCAN_CHAINS_feedline := 40
SCAN_CHAINS_tracker := 46
PARTITION_VIEWS := $(addprefix build/feedline/views/feedline,.lef .gds _slow.lib _typ.lib _fast.lib)
LEFS_feedline := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)
LEFS_tracker := $(LEFS_feedline) build/feedline/views/feedline.lef
LIBS_feedline := $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
LIBS_tracker := $(LIBS_feedline) build/feedline/views/feedline_slow.lib
MAX_LAYER_feedline ?= Metal5
MAX_LAYER_tracker ?= TopMetal1

# the newest netlist and layout that the flow has written
newest = $(firstword $(wildcard $(addprefix build/$1/,$2)))
LAST_NETLIST_feedline = $(call newest,feedline,6_finish.v 5_route.v 4_cts.v 3_place.v 1_synth.v)
LAST_NETLIST_tracker = $(call newest,tracker,6_finish.v 5_route.v 4_cts.v 3_place.v 1_synth.v)
SCAN_NETLIST_feedline = $(call newest,feedline,6_finish.v 5_route.v 4_cts.v 3_place.v)
SCAN_NETLIST_tracker = $(call newest,tracker,6_finish.v 5_route.v 4_cts.v 3_place.v)
NETLIST_MODELS_tracker = $(LAST_NETLIST_feedline)

# the Makefile may have pulled it in already
ifndef SIMULATE
include tools/sim.mk
endif

# floorplan and scan targets on the placed layout
check-floorplan-%:
	openroad -python scripts/check_floorplan.py --level $* $(addprefix --lef ,$(LEFS_$*)) \
	  --def build/$*/3_place.def --floorplan build/$*/2_floorplan.def --synth build/$*/1_synth.v \
	  --max-layer $(MAX_LAYER_$*) </dev/null

check-tm2-spacing:
	openroad -python scripts/check_tm2_spacing.py $(addprefix --lef ,$(LEFS_tracker)) --def build/tracker/6_finish.def </dev/null

# bad inputs that each check must refuse, for the reason planted in them
check-floorplan-bad:
	mkdir -p $(CHECKS_OUT)/cases
	! openroad -python scripts/check_floorplan.py --level feedline $(addprefix --lef ,$(LEFS_feedline)) \
	  --def tests/cases/floorplan_bad_feedline.def --max-layer Metal5 </dev/null > $(CHECKS_OUT)/cases/floorplan.log 2>&1
	grep 'FAIL u_lane_0/u_sram_2/u_macro orientation MX' $(CHECKS_OUT)/cases/floorplan.log
	grep 'iq_valid: wanted south, found north' $(CHECKS_OUT)/cases/floorplan.log

check-tm2-spacing-bad:
	mkdir -p $(CHECKS_OUT)/cases
	! openroad -python scripts/check_tm2_spacing.py --lef $(TECH_LEF) --def tests/cases/tm2_spacing_bad.def \
	  </dev/null > $(CHECKS_OUT)/cases/tm2.log 2>&1
	grep 'VDD at (0.00, 45.00) and VSS at (100.00, 58.00): 3.00 um apart' $(CHECKS_OUT)/cases/tm2.log

# flow gate on the newest placed or routed layout
GATE_STAGE_feedline = $(if $(wildcard build/feedline/5_route.def),route,place)
GATE_STAGE_tracker = $(if $(wildcard build/tracker/5_route.def),route,place)
flow-gate-%:
	mkdir -p $(CHECKS_OUT)/gate
	LEVEL=$* LEFS="$(LEFS_$*)" LIBS="$(LIBS_$*)" SDC=constraints/$*_func.sdc PENDING=signoff/pending \
	  STAGE=$(GATE_STAGE_$*) DEF=build/$*/$(if $(filter route,$(GATE_STAGE_$*)),5_route,3_place).def \
	  ROUTER_REPORT=build/$*/5_route_drc.rpt \
	  openroad -exit scripts/flow_gate.tcl </dev/null > $(CHECKS_OUT)/gate/$*.log 2>&1; \
	  status=$$?; grep -E '^(pass|open|FAIL)|not found' $(CHECKS_OUT)/gate/$*.log; \
	  ! grep -q 'not found' $(CHECKS_OUT)/gate/$*.log && [ $$status -eq 0 ]

# CI
MUTANTS ?= 0
COVERAGE ?= 0
CI_ONLY := lock,design,bench$(if $(filter 1,$(MUTANTS)),$(comma)mutants)$(if $(filter 1,$(COVERAGE)),$(comma)coverage)
CI_STAGE_feedline ?= place
CI_STAGE_tracker ?= place
CI_CORES_feedline ?= 0-6
CI_CORES_tracker ?= 7-14
CI_VIEWS_TARGET ?= views
CI_OUT := $(CHECKS_OUT)/ci
STEP = scripts/ci_step $(CI_OUT)

# the partition writes its views for the top, then both levels run on their own cores
ci-flow:
	mkdir -p $(CI_OUT)
	( taskset -c $(CI_CORES_feedline) $(MAKE) -f $(SELF) LEVEL=feedline THREADS=7 $(CI_VIEWS_TARGET) \
	    && touch $(CI_OUT)/views.done \
	    && taskset -c $(CI_CORES_feedline) $(MAKE) -f $(SELF) LEVEL=feedline THREADS=7 $(CI_STAGE_feedline); \
	  echo $$? > $(CI_OUT)/feedline.rc; touch $(CI_OUT)/views.done ) > $(CI_OUT)/flow-feedline.log 2>&1 &
	( taskset -c $(CI_CORES_tracker) $(MAKE) -f $(SELF) LEVEL=tracker THREADS=8 synth \
	    && while [ ! -e $(CI_OUT)/views.done ]; do sleep 10; done \
	    && taskset -c $(CI_CORES_tracker) $(MAKE) -f $(SELF) LEVEL=tracker THREADS=8 $(addprefix -o ,$(PARTITION_VIEWS)) $(CI_STAGE_tracker); \
	  echo $$? > $(CI_OUT)/tracker.rc ) > $(CI_OUT)/flow-tracker.log 2>&1 &
	wait
	tail -n 20 $(CI_OUT)/flow-feedline.log $(CI_OUT)/flow-tracker.log
	[ "$$(cat $(CI_OUT)/feedline.rc)" = 0 ] && [ "$$(cat $(CI_OUT)/tracker.rc)" = 0 ]

ci:
	rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	$(STEP) lock signoff lock
	$(STEP) function-feedline signoff run signoff/feedline.toml --only $(CI_ONLY) --out $(CI_OUT)/function-feedline
	$(STEP) function-tracker signoff run signoff/tracker.toml --only $(CI_ONLY) --out $(CI_OUT)/function-tracker
	$(STEP) reset-xcheck-feedline $(MAKE) -f $(SELF) reset-xcheck-rtl-feedline
	$(STEP) reset-xcheck-tracker $(MAKE) -f $(SELF) reset-xcheck-rtl-tracker
	$(STEP) floorplan-check-refuses-bad-input $(MAKE) -f $(SELF) check-floorplan-bad
	$(STEP) tm2-check-refuses-bad-input $(MAKE) -f $(SELF) check-tm2-spacing-bad
	$(STEP) flow $(MAKE) -f $(SELF) ci-flow
	$(STEP) flow-gate-feedline $(MAKE) -f $(SELF) flow-gate-feedline
	$(STEP) flow-gate-tracker $(MAKE) -f $(SELF) flow-gate-tracker
	$(STEP) early-feedline signoff run signoff/feedline.toml --early build/feedline/3_place.def --out $(CI_OUT)/early-feedline
	$(STEP) early-tracker signoff run signoff/tracker.toml --early build/tracker/3_place.def --out $(CI_OUT)/early-tracker
	$(STEP) floorplan-feedline $(MAKE) -f $(SELF) check-floorplan-feedline
	$(STEP) floorplan-tracker $(MAKE) -f $(SELF) check-floorplan-tracker
	$(STEP) scan-shift-feedline $(MAKE) -f $(SELF) scan-shift-feedline
	$(STEP) scan-shift-tracker $(MAKE) -f $(SELF) scan-shift-tracker
	$(STEP) scan-shift-refuses-swapped-chains $(MAKE) -f $(SELF) scan-shift-refuses-swapped-feedline
	$(STEP) equivalence-feedline $(MAKE) -f $(SELF) equivalence-feedline
	$(STEP) equivalence-tracker $(MAKE) -f $(SELF) equivalence-tracker
	scripts/ci_tally $(CI_OUT)

scan-shift-refuses-swapped-%:
	mkdir -p $(CHECKS_OUT)/scan
	! $(MAKE) -f $(SELF) scan-shift-swapped-$* > $(CHECKS_OUT)/scan/$*_swapped.log 2>&1
	grep 'chain 0: scan_out\[0\] does not repeat scan_in\[0\]' $(CHECKS_OUT)/scan/$*_swapped.log
	grep 'chain 1: scan_out\[1\] does not repeat scan_in\[1\]' $(CHECKS_OUT)/scan/$*_swapped.log

.PHONY: ci ci-flow check-tm2-spacing check-floorplan-bad check-tm2-spacing-bad
