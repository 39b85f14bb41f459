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

# Each counter-clear revision: the patch derived on its base's routed
# netlist, the new cells placed in free rows with every other cell held,
# the touched nets routed again, timing repaired with new cells alone, and
# its views (revision, base revision, constraints)
define clear_revision
CLEAR_LAYOUT_$(1) := $(LAYOUT_ROOT)/$(1)/layout
CLEAR_BASE_$(1) := $(LAYOUT_ROOT)/$(2)/layout
clear_env_$(1) = $(call layout_env,dsr_top) FLOW_SDC=$(3) FLOW_RESULTS=$$(CLEAR_LAYOUT_$(1))

$$(CLEAR_LAYOUT_$(1))/patch.tcl: $(call stamp,eco/clear/derive.py eco/metal/derive.py scripts/netlist.py) $(CLEAR_SYNTH) \
		$$(CLEAR_BASE_$(1))/final.v $$(CLEAR_BASE_$(1))/final.def
	@mkdir -p $$(@D)
	$(PYTHON_EXE) eco/clear/derive.py --patched $(CLEAR_SYNTH) --routed $$(CLEAR_BASE_$(1))/final.v \
	    --def $$(CLEAR_BASE_$(1))/final.def --used-spares $$(CLEAR_BASE_$(1))/used_spares.txt \
	    --lib-dir $(PLATFORM_DIR)/lib/NLDM --out $$(CLEAR_LAYOUT_$(1))/patch.json \
	    > $$(CLEAR_LAYOUT_$(1))/derive.log 2>&1 || { tail -20 $$(CLEAR_LAYOUT_$(1))/derive.log; exit 1; }
	@grep -E "^derive: (registers|cells|nets|[0-9]+ spares)" $$(CLEAR_LAYOUT_$(1))/derive.log

# Create, rewire and place, and route the touched nets globally
$$(CLEAR_LAYOUT_$(1))/place.odb: $(call stamp,eco/clear/place.tcl eco/clear/settings.tcl flow/load.tcl) \
		$$(CLEAR_LAYOUT_$(1))/patch.tcl $$(CLEAR_BASE_$(1))/final.odb
	$$(clear_env_$(1)) CLEAR_PATCH=$$(CLEAR_LAYOUT_$(1))/patch.tcl CLEAR_BASE_DB=$$(CLEAR_BASE_$(1))/final.odb \
	    $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(CLEAR_LAYOUT_$(1))/place.log -exit eco/clear/place.tcl

clear-place-$(1): $$(CLEAR_LAYOUT_$(1))/place.odb

# Route the touched nets, every other wire kept
$$(CLEAR_LAYOUT_$(1))/route.odb: $(call stamp,eco/clear/route.tcl) $$(CLEAR_LAYOUT_$(1))/place.odb
	$$(clear_env_$(1)) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(CLEAR_LAYOUT_$(1))/route.log \
	    -exit eco/clear/route.tcl

# Repair timing with new cells alone, then fill and write the views as the
# base top's last stage does
$$(CLEAR_LAYOUT_$(1))/eco.odb: $(call stamp,eco/clear/repair.tcl flow/corners.tcl) $$(CLEAR_LAYOUT_$(1))/route.odb
	$$(clear_env_$(1)) CLEAR_PATCH=$$(CLEAR_LAYOUT_$(1))/patch.tcl $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
	    -log $$(CLEAR_LAYOUT_$(1))/repair.log -exit eco/clear/repair.tcl

$$(CLEAR_LAYOUT_$(1))/final.odb $$(CLEAR_LAYOUT_$(1))/final.def $$(CLEAR_LAYOUT_$(1))/final.v &: \
		$(call stamp,flow/finish.tcl) $$(CLEAR_LAYOUT_$(1))/eco.odb
	$$(clear_env_$(1)) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(CLEAR_LAYOUT_$(1))/finish.log \
	    -exit flow/finish.tcl

.PHONY: clear-place-$(1)
endef
$(eval $(call clear_revision,dsr_top_clear,dsr_top_metal,constraints/dsr_top.sdc))
$(eval $(call clear_revision,dsr_top_eco_clear,dsr_top_eco_metal,constraints/dsr_top_eco.sdc))
