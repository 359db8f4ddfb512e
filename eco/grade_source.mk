# sources of the 165 MHz grade: the PAUSE fix's sources with the grade's own
# RTL patch, which drops SRAM accesses and register loads that nothing uses

GRADE_SOURCE_DIR ?= build/grade_src
GRADE_PATCHES = eco/power_rtl.patch

.PHONY: grade-source

grade-source: $(GRADE_SOURCE_DIR)/.applied

# The patch is made against the PAUSE fix's copy and applied as strictly as
# the fix's own patches.
$(GRADE_SOURCE_DIR)/.applied: $(FIX_SOURCE_DIR)/.applied $(GRADE_PATCHES) eco/grade_source.mk
	rm -rf $(GRADE_SOURCE_DIR).new
	mkdir -p $(GRADE_SOURCE_DIR).new
	cp -r $(FIX_SOURCE_DIR)/rtl $(FIX_SOURCE_DIR)/tb $(FIX_SOURCE_DIR)/tests $(GRADE_SOURCE_DIR).new/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCE_DIR).new -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$patch \
	    > $(GRADE_SOURCE_DIR).new/$$(basename $$patch .patch).log || { cat $(GRADE_SOURCE_DIR).new/$$(basename $$patch .patch).log; exit 1; }; \
	  if grep -E 'offset|fuzz' $(GRADE_SOURCE_DIR).new/$$(basename $$patch .patch).log; then exit 1; fi; \
	done
	rm -rf $(GRADE_SOURCE_DIR)
	mv $(GRADE_SOURCE_DIR).new $(GRADE_SOURCE_DIR)
	touch $@
