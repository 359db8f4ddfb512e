# simulator and equivalence checker command lines, pulled in by scripts/checks.mk

SIM_THREADS ?= 4
SIMULATE = poppy sim --threads $(SIM_THREADS)
SIMULATE_NETLIST = $(SIMULATE) -nospecify

# scripts on a layout database, and the static timer for flat timing across the hierarchy
DATABASE_SCRIPT = laypnr -exit
TIMING_THREADS ?= 4
STATIC_TIMING = laypnr -threads $(TIMING_THREADS) -exit

# equivalence of a level's last flow netlist against its RTL
EQ_THREADS ?= 4
EQ_WALL_S ?= 1200
EQ_CLOCKS_feedline = ['clk']
EQ_CLOCKS_tracker = ['clk', 'ring_clk']
EQ_BOXES_tracker = --blackbox feedline
# The frame buffer's addresses follow its sweep counter, which only the
# resets bring into step, so the top is compared from the end of a reset.
EQ_RESET_tracker = {rst_n: 0, ring_rst_n: 0}
EQ_RESET_CYCLES = 4
EQ_LIBS = $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
EQ_LIB_LIST = $(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS)))


# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with inputs in in/
equivalence-%:
	rm -rf $(CHECKS_OUT)/eq/$* && mkdir -p $(CHECKS_OUT)/eq/$*/in
	$(call rtl_files,$*) > $(CHECKS_OUT)/eq/$*/in/rtl.f
	gatesyn ref --top $* $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES_$*) --remove-port scan_out \
	  -o $(CHECKS_OUT)/eq/$*/in/ref.v --findings $(CHECKS_OUT)/eq/$*/in/findings.txt $$(cat $(CHECKS_OUT)/eq/$*/in/rtl.f)
	python3 scripts/strip_ports.py --top $* --port scan_out $(LAST_NETLIST_$*) > $(CHECKS_OUT)/eq/$*/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$*'" \
	  "verilog_design2_top: '$*'" \
	  "liberty_files: [$(EQ_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(EQ_CLOCKS_$*)" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  $(if $(EQ_RESET_$*),"reset: $(EQ_RESET_$*)" "reset_cycles: $(EQ_RESET_CYCLES)") \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eq.log" > $(CHECKS_OUT)/eq/$*/job.yaml
	if [ -d $(dir $(LAST_NETLIST_$*))1_synth_stages ]; then cp -r $(dir $(LAST_NETLIST_$*))1_synth_stages $(CHECKS_OUT)/eq/$*/in/stages; \
	  echo "hints: ['in/stages']" >> $(CHECKS_OUT)/eq/$*/job.yaml; fi
	cd $$(realpath $(CHECKS_OUT)/eq/$*) && eqcheck --config job.yaml

# four-state reset run, on the RTL or on a netlist
reset-xcheck-rtl-%:
	mkdir -p $(CHECKS_OUT)/xcheck
	python3 scripts/design_files.py $(DESIGN_JSON_$*) > $(CHECKS_OUT)/xcheck/$*_rtl.f
	$(SIMULATE) $(SIM_MODELS) -f $(CHECKS_OUT)/xcheck/$*_rtl.f tb/reset_xcheck_tb.sv \
	  $(XCHECK_DEFINE_$*) --top reset_xcheck_tb --seed 1

reset-xcheck-netlist-%:
	$(SIMULATE_NETLIST) $(SIM_MODELS) $(NETLIST_MODELS_$*) $(SCAN_NETLIST_$*) tb/reset_xcheck_tb.sv \
	  $(XCHECK_DEFINE_$*) --top reset_xcheck_tb --seed 1

reset-xcheck-case:
	$(SIMULATE) tests/cases/xcheck_unreset_feedline.sv tb/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1

# scan shift through every chain of a stitched netlist
scan-shift-%:
	$(SIMULATE_NETLIST) $(SIM_MODELS) $(NETLIST_MODELS_$*) $(SCAN_NETLIST_$*) tb/scan_shift_tb.sv \
	  $(XCHECK_DEFINE_$*) -DCHAINS=$(SCAN_CHAINS_$*) -DMAX_FLOPS=$(SCAN_LIMIT_$*) --top scan_shift_tb --seed 1

scan-shift-swapped-%:
	mkdir -p $(CHECKS_OUT)/scan
	python3 scripts/swap_chains.py --top $(call level_of,$*) --first 0 --second 1 $(SCAN_NETLIST_$*) > $(CHECKS_OUT)/scan/$*_swapped.v
	$(SIMULATE_NETLIST) $(SIM_MODELS) $(NETLIST_MODELS_$*) $(CHECKS_OUT)/scan/$*_swapped.v tb/scan_shift_tb.sv \
	  $(XCHECK_DEFINE_$*) -DCHAINS=$(SCAN_CHAINS_$*) -DMAX_FLOPS=$(SCAN_LIMIT_$*) --top scan_shift_tb --seed 1

# the top-level testbench on a source copy, with further tops beside it: $(call simulate_bench,FILE_LIST,TOPS,PLUSARGS)
# Timing checks are off because the SRAM models' checks fire on the zero-delay
# RTL. Assertions are dropped, because poppy evaluates the function in
# lane_queue's one_entry_a_tone on the values after the edge, so the assertion
# fires at every push; sign-off's bench runs the RTL's assertions.
SIM_BENCH_THREADS ?= 1
simulate_bench = poppy sim --threads $(SIM_BENCH_THREADS) --build-threads $(SIM_BENCH_THREADS) --no-assert -notimingchecks --timescale 1ns/1ps $(SIM_MODELS) \
  -f $1 $(addprefix --top ,$2) $3
