# Counter-clear revisions: a functional ECO on all layers of the metal revisions

CLEAR_PATCHES := $(METAL_PATCHES) eco/clear/rtl.patch $(wildcard eco/clear/bench.patch) eco/clear/unit.patch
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
$$(CLEAR_LAYOUT_$(1))/place.odb: $(call stamp,eco/clear/place.tcl eco/clear/settings.tcl flow/load.tcl flow/corners.tcl) \
		$$(CLEAR_LAYOUT_$(1))/patch.tcl $$(CLEAR_BASE_$(1))/final.odb
	$$(clear_env_$(1)) CLEAR_PATCH=$$(CLEAR_LAYOUT_$(1))/patch.tcl CLEAR_BASE_DB=$$(CLEAR_BASE_$(1))/final.odb \
	    $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(CLEAR_LAYOUT_$(1))/place.log -exit eco/clear/place.tcl

clear-place-$(1): $$(CLEAR_LAYOUT_$(1))/place.odb

# Route the touched nets, every other wire kept
$$(CLEAR_LAYOUT_$(1))/route.odb: $(call stamp,eco/clear/route.tcl eco/clear/settings.tcl) $$(CLEAR_LAYOUT_$(1))/place.odb
	$$(clear_env_$(1)) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(CLEAR_LAYOUT_$(1))/route.log \
	    -exit eco/clear/route.tcl

# Repair timing with new cells alone, then fill and write the views as the
# base top's last stage does
$$(CLEAR_LAYOUT_$(1))/eco.odb: $(call stamp,eco/clear/repair.tcl eco/clear/settings.tcl flow/corners.tcl) $$(CLEAR_LAYOUT_$(1))/route.odb
	$$(clear_env_$(1)) CLEAR_PATCH=$$(CLEAR_LAYOUT_$(1))/patch.tcl $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
	    -log $$(CLEAR_LAYOUT_$(1))/repair.log -exit eco/clear/repair.tcl

$$(CLEAR_LAYOUT_$(1))/final.odb $$(CLEAR_LAYOUT_$(1))/final.def $$(CLEAR_LAYOUT_$(1))/final.v &: \
		$(call stamp,flow/finish.tcl) $$(CLEAR_LAYOUT_$(1))/eco.odb
	$$(clear_env_$(1)) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(CLEAR_LAYOUT_$(1))/finish.log \
	    -exit flow/finish.tcl

$$(CLEAR_LAYOUT_$(1))/final.gds: $$(CLEAR_LAYOUT_$(1))/final.def $(call layout_blocks_gds,dsr_top)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $$(CLEAR_LAYOUT_$(1))/final.lyt --reference-dir $$(CLEAR_LAYOUT_$(1)) \
		--lef-files $(LAYOUT_LEFS) $(call layout_blocks_lef,dsr_top)
	GDS_ALLOW_EMPTY='$(LAYOUT_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dsr_top \
		-rd in_def=$$(CLEAR_LAYOUT_$(1))/final.def \
		-rd in_files="$(LAYOUT_CELL_GDS) $(call layout_blocks_gds,dsr_top)" -rd seal_file="" \
		-rd out_file=$$@ -rd tech_file=$$(CLEAR_LAYOUT_$(1))/final.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $$(CLEAR_LAYOUT_$(1))/final_gds.log 2>&1 \
		|| { tail -20 $$(CLEAR_LAYOUT_$(1))/final_gds.log; rm -f $$@; exit 1; }

# A picture of the change: the touched nets' wires and the new cells
runs/img/$(1)_change.png: $(call stamp,flow/picture.tcl) $$(CLEAR_LAYOUT_$(1))/final.def
	python3 -c 'import json, sys; [print(cell["name"]) for cell in json.load(open(sys.argv[1]))["cells"]]' \
		$$(CLEAR_LAYOUT_$(1))/patch.json | sed -e 's/[][]/\\\\&/g' > $$(CLEAR_LAYOUT_$(1))/new_cells.txt
	$$(clear_env_$(1)) FLOW_PICTURE_DEF=$$(CLEAR_LAYOUT_$(1))/final.def \
		FLOW_PICTURE=$$(CLEAR_LAYOUT_$(1))/change.png FLOW_PICTURE_RESOLUTION=0.25 \
		FLOW_PICTURE_NETS=$$(CLEAR_LAYOUT_$(1))/nets.txt FLOW_PICTURE_CELLS=$$(CLEAR_LAYOUT_$(1))/new_cells.txt \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
	convert $$(CLEAR_LAYOUT_$(1))/change.png -colors 32 $$@

SIGNOFF_INPUTS_$(1) := $$(CLEAR_LAYOUT_$(1))/final.def $$(CLEAR_LAYOUT_$(1))/final.gds $$(CLEAR_LAYOUT_$(1))/final.v views

$(1): $$(SIGNOFF_INPUTS_$(1))

signoff-$(1): $(CLEAR_SYNTH) $$(SIGNOFF_INPUTS_$(1))
	signoff run signoff/$(1).toml $$(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1)

equiv-$(1): $$(CLEAR_LAYOUT_$(1))/final.v $(CLEAR_SYNTH)
	@$$(call clear_equiv,$$<,$(BUILD)/$(1)/equiv)

.PHONY: clear-place-$(1) $(1) signoff-$(1) equiv-$(1)
endef
$(eval $(call clear_revision,dsr_top_clear,dsr_top_metal,constraints/dsr_top.sdc))
$(eval $(call clear_revision,dsr_top_eco_clear,dsr_top_eco_metal,constraints/dsr_top_eco.sdc))

clear: dsr_top_clear dsr_top_eco_clear
clear-pictures: runs/img/dsr_top_clear_change.png runs/img/dsr_top_eco_clear_change.png
equiv-clear: equiv-dsr_top_clear equiv-dsr_top_eco_clear

.PHONY: clear clear-pictures equiv-clear

# The ECO's port budgets on the counter-clear revision of the ECO top, as
# check-eco-budgets judges the ECO revision, and the base revision's
# constraints seen to fail them there
CLEAR_BUDGETS_OUT := $(BUILD)/checks_clear/dsr_top_eco_clear
clear_budgets = mkdir -p $(2) && BUDGET_OUT=$(2) BUDGET_DB=$(LAYOUT_ROOT)/dsr_top_eco_clear/layout/final.odb \
	BUDGET_SDC="$(1)" BUDGET_RULES="$(ECO_BUDGET_RULES)" BUDGET_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads 2 -no_splash -exit scripts/port_budgets.tcl

.PHONY: check-eco-budgets-clear
check-eco-budgets-clear: $(LAYOUT_ROOT)/dsr_top_eco_clear/layout/final.odb
	$(call clear_budgets,$(ECO_SDC) constraints/dsr_top_func.sdc,$(CLEAR_BUDGETS_OUT)/budgets)
	@mkdir -p $(CLEAR_BUDGETS_OUT)/faults
	@! ( $(call clear_budgets,$(ECO_BUDGET_BASE_SDC) constraints/dsr_top_func.sdc,$(CLEAR_BUDGETS_OUT)/faults/budgets) ) \
	    > $(CLEAR_BUDGETS_OUT)/faults/budgets.log 2>&1 \
	    || { cat $(CLEAR_BUDGETS_OUT)/faults/budgets.log; echo "check-eco-budgets-clear: FAIL, the base budgets passed"; exit 1; }
	@grep -q "FAIL input s_axis_t\*" $(CLEAR_BUDGETS_OUT)/faults/budgets.log \
	    && grep -q "FAIL output ref_\*" $(CLEAR_BUDGETS_OUT)/faults/budgets.log \
	    || { echo "check-eco-budgets-clear: FAIL, a base budget went unreported"; exit 1; }
	@echo "check-eco-budgets-clear: PASS, and the base revision's budgets fail"
