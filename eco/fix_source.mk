# sources of the PAUSE fix: the released RTL, bench and test data, copied and
# patched, so that rtl/ and tb/ stay as released

FIX_SOURCE_DIR ?= build/fix_src
FIX_PATCHES = eco/pause_rtl.patch eco/pause_model.patch eco/pause_bench.patch
FIX_RELEASED = $(shell find rtl tb tests/cases -type f)

.PHONY: fix-source

fix-source: $(FIX_SOURCE_DIR)/.applied

# A hunk that needs fuzz or lands at another line fails, since the patches
# are made against exactly these sources. The copy is built beside the old
# one and moved into place only when every patch has applied.
$(FIX_SOURCE_DIR)/.applied: $(FIX_PATCHES) $(FIX_RELEASED) eco/fix_source.mk
	rm -rf $(FIX_SOURCE_DIR).new
	mkdir -p $(FIX_SOURCE_DIR).new/tests
	cp -r rtl tb $(FIX_SOURCE_DIR).new/
	cp -r tests/cases $(FIX_SOURCE_DIR).new/tests/
	for patch in $(FIX_PATCHES); do \
	  patch -d $(FIX_SOURCE_DIR).new -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$patch \
	    > $(FIX_SOURCE_DIR).new/$$(basename $$patch .patch).log || { cat $(FIX_SOURCE_DIR).new/$$(basename $$patch .patch).log; exit 1; }; \
	  if grep -E 'offset|fuzz' $(FIX_SOURCE_DIR).new/$$(basename $$patch .patch).log; then exit 1; fi; \
	done
	rm -rf $(FIX_SOURCE_DIR)
	mv $(FIX_SOURCE_DIR).new $(FIX_SOURCE_DIR)
	touch $@
