# kit-update ECO on each level's routed database, partition first

ECO_DIR = build/$(LEVEL)_eco
ECO_KIT_DIR = $(KIT_ECO_DIR)/ihp-sg13g2
ECO_TECH_LEF = $(ECO_KIT_DIR)/lef/sg13g2_tech.lef
ECO_RCX_RULES = $(ECO_KIT_DIR)/IHP_rcx_patterns.rules
ECO_CAP_SCALE = $(shell sed -n 's/^FACTOR = //p' scripts/kit_update.py)
ECO_TARGETS = eco eco-views eco-count-banned eco-equivalence $(ECO_DIR)/6_finish.odb $(ECO_DIR)/6_finish.gds \
  $(call views_in,$(ECO_DIR))

# The top is rebuilt on the ECO partition's views.
$(ECO_TARGETS): PARTITION_DIR = build/$(PARTITION)_eco/views
ECO_PARTITION_VIEWS = $(if $(PARTITION),$(addprefix build/$(PARTITION)_eco/views/$(PARTITION),.lef .gds _slow.lib _fast.lib _typ.lib))

ANTENNA_CELL ?= sg13g2_antennanp
# the library's fanout limit, which sign-off holds every driver to
ECO_MAX_FANOUT = 8
ECO_SPLIT_BUFFER = sg13g2_buf_2
ECO_REPAIR_ROUNDS = 4
ECO_DONT_TOUCH_tracker = iq_*
# The partition's reset tree is built by script and kept from repair, as in
# the frozen flow. Left free, the ECO's timing repair strung repeaters along
# it and made some of its buffers smaller, and failed the reset's recovery
# checks. The cells of the pattern are kept too.
ECO_DONT_TOUCH_feedline = reset_*
# The sequencer's broadcast to the west partition read 0.37 ns worse at
# sign-off than in the ECO's own extraction after one round, so the top's
# rounds go on until 0.45 ns is left by the ECO's reading, or for all four
# rounds.
ECO_SETUP_TARGET_tracker = 0.45
# The partition's rounds go on until 0.15 ns is left, for the difference
# between the ECO's own extraction and sign-off's, for up to eight rounds.
ECO_SETUP_TARGET_feedline = 0.15
ECO_REPAIR_ROUNDS_feedline = 8
# The top's rounds leave slew and capacitance to timing repair, because
# repair_design strung dozens of buffers along its frame buffer paths
# (-1.44 ns in one build). Its repairs use no size-1 buffer, since a hold
# buffer of size 1 drove a frame buffer SRAM's data input at 0.77 ns of
# slew against the SRAM's limit of 0.595 ns.
ECO_DESIGN_REPAIR_tracker = 0
ECO_DONT_USE_tracker = sg13g2_buf_1
# The frame buffer SRAMs' data inputs, whose slew limit is 0.595 ns at the
# slow corner, get a buffer beside the pin above 0.5 ns in each round; the
# release build's ECO read 0.98 ns at one of them.
ECO_SRAM_SLEW_tracker = 0.5
ECO_SRAM_BUFFER = sg13g2_buf_4
# The partition's rounds repair slew and capacitance too: one rebuilt
# cell's net reached 2.6 ns of slew. The reset tree is kept from it.
ECO_DESIGN_REPAIR_feedline = 1

ECO_ENV = BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports TECH_LEF=$(ECO_TECH_LEF) RCX_RULES=$(ECO_RCX_RULES) \
  SET_RC_TCL=$(SET_RC_TCL) MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
  TYP_LIB_FILES="$(TYP_LIB_FILES)" RC_SCALE_SLOW=$(RC_SCALE_slow) RC_SCALE_FAST=$(RC_SCALE_fast)

.PHONY: eco eco-views eco-count-banned eco-count-banned-refuses-frozen eco-equivalence

eco: $(ECO_DIR)/6_finish.gds eco-views eco-count-banned

$(ECO_TECH_LEF) $(ECO_RCX_RULES) $(BANNED_LIST) &:
	python3 scripts/kit_update.py write --out $(KIT_ECO_DIR)
	python3 scripts/kit_update.py check --out $(KIT_ECO_DIR)

# The frozen database is copied, never written, and never rebuilt from here.
# Its DEF is read again on the updated technology LEF, because the database
# holds the old one.
$(ECO_DIR)/6_finish.odb: $(BUILD_DIR)/6_finish.def eco/eco.tcl $(COMMON_SCRIPTS) $(ECO_PARTITION_VIEWS) \
  | $(ECO_TECH_LEF) $(ECO_RCX_RULES) $(BANNED_LIST)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	cp $(BUILD_DIR)/6_finish.odb $(ECO_DIR)/start.odb
	cp $(BUILD_DIR)/6_finish.def $(ECO_DIR)/start.def
	cp $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.sdc $(ECO_DIR)/
	rm -rf $(ECO_DIR)/1_synth_stages
	if [ -d $(BUILD_DIR)/1_synth_stages ]; then cp -r $(BUILD_DIR)/1_synth_stages $(ECO_DIR)/; fi
	$(ECO_ENV) STAGE=6_finish BANNED_LIST=$(BANNED_LIST) ECO_CAP_SCALE=$(ECO_CAP_SCALE) ECO_REPAIR_ROUNDS=$(or $(ECO_REPAIR_ROUNDS_$(LEVEL)),$(ECO_REPAIR_ROUNDS)) ANTENNA_CELL=$(ANTENNA_CELL) \
	  ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) \
	  $(if $(ECO_DONT_TOUCH_$(LEVEL)),ECO_DONT_TOUCH_NETS="$(ECO_DONT_TOUCH_$(LEVEL))") \
	  ECO_SETUP_TARGET=$(or $(ECO_SETUP_TARGET_$(LEVEL)),0) ECO_DESIGN_REPAIR=$(or $(ECO_DESIGN_REPAIR_$(LEVEL)),0) \
	  $(if $(ECO_DONT_USE_$(LEVEL)),ECO_DONT_USE="$(ECO_DONT_USE_$(LEVEL))") \
	  $(if $(ECO_SRAM_SLEW_$(LEVEL)),ECO_SRAM_SLEW=$(ECO_SRAM_SLEW_$(LEVEL)) ECO_SRAM_BUFFER=$(ECO_SRAM_BUFFER)) \
	  $(PNR_EXE) -exit eco/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/6_finish.log

# KLayout takes relative LEF paths from the DEF's folder and drops the vias
# and wires that it cannot resolve, so every path is made absolute.
$(ECO_DIR)/6_finish.gds: $(ECO_DIR)/6_finish.odb flow/common/merge_gds.py $(SC_GDS) $(GDS_LAYER_MAP)
	$(KLAYOUT_EXE) -b -r flow/common/merge_gds.py -rd def_file=$(ECO_DIR)/6_finish.def -rd out_file=$@ \
	  -rd top_name=$(DESIGN_NAME) -rd map_file=$(GDS_LAYER_MAP) -rd lef_files="$(abspath $(ECO_TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" \
	  -rd gds_files="$(abspath $(SC_GDS) $(MACRO_GDS))" 2>&1 | tee $(ECO_DIR)/logs/6_finish_gds.log

# hand-off views, made by the same rules as the frozen database's
$(eval $(call view_rules,$(ECO_DIR),ECO_ENV))

eco-views: $(call views_in,$(ECO_DIR))

# No banned instance may remain, at the top counting the four partition copies.
BANNED_DATABASE ?= $(ECO_DIR)/6_finish.odb
BANNED_OUT ?= $(ECO_DIR)/reports
BANNED_PARTITION_COUNTS ?= build/$(PARTITION)_eco/reports/banned.txt

eco-count-banned:
	mkdir -p $(BANNED_OUT)
	DATABASE=$(BANNED_DATABASE) BANNED_LIST=$(BANNED_LIST) COUNTS_OUT=$(BANNED_OUT)/banned.txt \
	  $(if $(PARTITION),PARTITION_MASTER=$(PARTITION) PARTITION_COUNTS=$(BANNED_PARTITION_COUNTS)) \
	  $(DATABASE_SCRIPT) scripts/count_banned.tcl > $(BANNED_OUT)/banned.log 2>&1 || { cat $(BANNED_OUT)/banned.log; exit 1; }
	sed -n '/^banned instances/,$$p' $(BANNED_OUT)/banned.log
	grep -qx 'BANNED $(DESIGN_NAME) 0' $(BANNED_OUT)/banned.log

# the frozen partition, which holds every banned cell that the ECO replaces
eco-count-banned-refuses-frozen:
	mkdir -p $(CHECKS_OUT)/banned_frozen
	! $(MAKE) -f $(SELF) LEVEL=feedline BANNED_DATABASE=build/feedline/6_finish.odb BANNED_OUT=$(CHECKS_OUT)/banned_frozen \
	  eco-count-banned > $(CHECKS_OUT)/banned_frozen/make.log 2>&1
	grep -xE 'BANNED feedline [1-9][0-9]*' $(CHECKS_OUT)/banned_frozen/banned.log

eco-equivalence:
	$(MAKE) -f $(SELF) LEVEL=$(LEVEL) equivalence-$(LEVEL) LAST_NETLIST_$(LEVEL)=$(ECO_DIR)/6_finish.v CHECKS_OUT=$(ECO_DIR)/checks

# metal-only fix on the ECO database, which is the database of record after
# the kit update: the spares and cells that the level's fix file connects
# anew, on the ECO's kit, with every cell and the fill kept in place. The
# partition takes PAUSE. The top's own layout takes no change, and its fixed
# database is the ECO's on the four fixed partitions.
FIX_DIR = build/$(LEVEL)_fix
FIX_feedline = eco/feedline_pause.tcl
FIX_tracker =
FIX ?= $(FIX_$(LEVEL))
FIX_PARTITION_VIEWS = $(if $(PARTITION),$(addprefix build/$(PARTITION)_fix/views/$(PARTITION),.lef .gds _slow.lib _fast.lib _typ.lib))
FIX_TARGETS = metal-fix fix-views $(FIX_DIR)/6_finish.odb $(FIX_DIR)/6_finish.gds $(FIX_DIR)/1_synth.v $(call views_in,$(FIX_DIR))
$(FIX_TARGETS): PARTITION_DIR = build/$(PARTITION)_fix/views
FIX_ENV = $(subst $(ECO_DIR),$(FIX_DIR),$(ECO_ENV))

# The fix starts from release 1.2's ECO database and no other: its DEF and
# GDS must have the digests recorded from a clean build of that release.
START_DIGESTS = runs/start_digests.txt

$(FIX_DIR)/6_finish.odb: $(ECO_DIR)/6_finish.odb $(ECO_DIR)/6_finish.gds eco/metal_fix.tcl $(COMMON_SCRIPTS) $(FIX) $(FIX_PARTITION_VIEWS) \
  $(START_DIGESTS) scripts/db_digest.py
	python3 scripts/db_digest.py check --record $(START_DIGESTS) $(LEVEL)_eco=$(ECO_DIR)
	mkdir -p $(FIX_DIR)/logs $(FIX_DIR)/reports
	cp $(ECO_DIR)/6_finish.odb $(FIX_DIR)/start.odb
	cp $(ECO_DIR)/1_synth.sdc $(FIX_DIR)/
	$(FIX_ENV) STAGE=6_finish FIX_FILE=$(FIX) \
	  $(PNR_EXE) -exit eco/metal_fix.tcl 2>&1 | tee $(FIX_DIR)/logs/6_finish.log

$(FIX_DIR)/6_finish.gds: $(FIX_DIR)/6_finish.odb flow/common/merge_gds.py $(SC_GDS) $(GDS_LAYER_MAP) $(FIX_PARTITION_VIEWS)
	$(KLAYOUT_EXE) -b -r flow/common/merge_gds.py -rd def_file=$(FIX_DIR)/6_finish.def -rd out_file=$@ \
	  -rd top_name=$(DESIGN_NAME) -rd map_file=$(GDS_LAYER_MAP) -rd lef_files="$(abspath $(ECO_TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" \
	  -rd gds_files="$(abspath $(SC_GDS) $(MACRO_GDS))" 2>&1 | tee $(FIX_DIR)/logs/6_finish_gds.log

# the patched RTL synthesized as the frozen RTL is, for the equivalence of
# the fixed layout
FIX_SOURCE_DIR = build/fix_src
$(FIX_DIR)/1_synth.v: BUILD_DIR = $(FIX_DIR)
$(FIX_DIR)/1_synth.v: LOG_DIR = $(FIX_DIR)/logs
$(FIX_DIR)/1_synth.v: VERILOG_FILES := $(addprefix $(FIX_SOURCE_DIR)/,$(VERILOG_FILES))
$(FIX_DIR)/1_synth.v: $(FIX_SOURCE_DIR)/.applied $(SDC_FILE) $(SYNTH_SCRIPT)
	mkdir -p $(FIX_DIR)/logs $(FIX_DIR)/reports
	$(call run_synthesis)

# hand-off views, made by the same rules as the ECO database's
$(eval $(call view_rules,$(FIX_DIR),FIX_ENV))

fix-views: $(call views_in,$(FIX_DIR))

metal-fix: $(FIX_DIR)/6_finish.gds $(FIX_DIR)/1_synth.v fix-views

.PHONY: metal-fix fix-views
-include eco/fix_source.mk
-include eco/grade_source.mk
