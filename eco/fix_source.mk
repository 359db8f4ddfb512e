# sources of the PAUSE fix: the released RTL, bench and test data, copied and
# patched, so that rtl/ and tb/ stay as released

FIX_SRC = build/fix_src
FIX_PATCHES = eco/pause_rtl.patch eco/pause_model.patch eco/pause_bench.patch
FIX_RELEASED = $(shell find rtl tb tests/cases -type f)

.PHONY: fix-source

fix-source: $(FIX_SRC)/patched

# A hunk that needs fuzz or lands at another line fails, since the patches
# are made against exactly these sources. The copy is built beside the old
# one and moved into place only when every patch has applied.
$(FIX_SRC)/patched: $(FIX_PATCHES) $(FIX_RELEASED) eco/fix_source.mk
	rm -rf $(FIX_SRC).new
	mkdir -p $(FIX_SRC).new/tests
	cp -r rtl tb $(FIX_SRC).new/
	cp -r tests/cases $(FIX_SRC).new/tests/
	for patch in $(FIX_PATCHES); do \
	  patch -d $(FIX_SRC).new -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$patch \
	    > $(FIX_SRC).new/$$(basename $$patch .patch).log || { cat $(FIX_SRC).new/$$(basename $$patch .patch).log; exit 1; }; \
	  if grep -E 'offset|fuzz' $(FIX_SRC).new/$$(basename $$patch .patch).log; then exit 1; fi; \
	done
	rm -rf $(FIX_SRC)
	mv $(FIX_SRC).new $(FIX_SRC)
	touch $@
