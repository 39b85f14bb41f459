# Counter-clear revisions: a functional ECO on all layers of the metal revisions

CLEAR_PATCHES := $(METAL_PATCHES) eco/clear/rtl.patch $(wildcard eco/clear/bench.patch)
CLEAR_SRC := $(BUILD)/clear/src

# Copy the frozen RTL and bench, and apply the metal revisions' patches and
# then the counter clears'
$(CLEAR_SRC)/design.json: $(call stamp,design.json $(RTL_dsr_top) $(wildcard tb/*) $(CLEAR_PATCHES) scripts/patch_copy.py)
	python3 scripts/patch_copy.py --design design.json --out $(CLEAR_SRC) $(CLEAR_PATCHES:%=--patch %)

clear-src: $(CLEAR_SRC)/design.json
clear-synth: $(CLEAR_SYNTH)

.PHONY: clear-src clear-synth
