# I/O ECO revision of the top, on the base revision's routed database

ECO_LAYOUT := $(LAYOUT_ROOT)/dsr_top_eco/layout
ECO_BASE := $(call layout_dir,dsr_top)
ECO_SDC := constraints/dsr_top_eco.sdc

# RTL and test changes of the revision stand as patches in eco/, which are
# applied to a copy of rtl/ and tb/. This revision has none.
ECO_PATCHES := $(wildcard eco/*.patch)
ifneq ($(ECO_PATCHES),)
$(error eco: $(ECO_PATCHES) need a resynthesis of the copy, which the ECO flow does not have)
endif

# The revision of each grade, on that grade's base top: grade suffix
define eco_revision
eco_layout$(1) := $(LAYOUT_ROOT)/dsr_top_eco$(1)/layout
eco_base$(1) := $(call layout_dir,dsr_top$(1))
eco_inputs$(1) := $(call stamp,eco/eco.tcl eco/settings.tcl flow/corners.tcl flow/load.tcl flow/extract_routed.tcl \
	$(call layout_settings,dsr_top$(1)) $(SDC_dsr_top$(1)) constraints/dsr_top_eco$(1).sdc constraints/dsr_top_eco.sdc \
	$(wildcard constraints/dsr_top_eco$(1)_flow.sdc) constraints/dsr_top_eco_flow.sdc constraints/dsr_top_flow.sdc \
	$(LAYOUT_TOOL_SETUP) $(LAYOUT_TOOL_SETUP_dsr_top))
eco_env$(1) = $(call layout_env,dsr_top$(1)) FLOW_RESULTS=$$(eco_layout$(1)) FLOW_SDC=constraints/dsr_top_eco$(1).sdc \
	ECO_BASE_DB=$$(eco_base$(1))/final.odb

# Move the pins, the buffers behind them and route the moved nets
$$(eco_layout$(1))/eco.odb: $$(eco_inputs$(1)) $$(eco_base$(1))/final.odb $(call layout_blocks,dsr_top$(1))
	@mkdir -p $$(@D)
	$$(eco_env$(1)) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(eco_layout$(1))/eco.log -exit eco/eco.tcl

# Fill and write the revision's views with the base revision's last stage
$$(eco_layout$(1))/final.odb $$(eco_layout$(1))/final.def $$(eco_layout$(1))/final.v &: \
		$(call stamp,flow/finish.tcl) $$(eco_layout$(1))/eco.odb
	$$(eco_env$(1)) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $$(eco_layout$(1))/finish.log -exit flow/finish.tcl

$$(eco_layout$(1))/final.gds: $$(eco_layout$(1))/final.def $(call layout_blocks_gds,dsr_top$(1))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $$(eco_layout$(1))/final.lyt --reference-dir $$(eco_layout$(1)) \
		--lef-files $(LAYOUT_LEFS) $(call layout_blocks_lef,dsr_top$(1))
	GDS_ALLOW_EMPTY='$(LAYOUT_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dsr_top \
		-rd in_def=$$(eco_layout$(1))/final.def \
		-rd in_files="$(LAYOUT_CELL_GDS) $(call layout_blocks_gds,dsr_top$(1))" -rd seal_file="" \
		-rd out_file=$$@ -rd tech_file=$$(eco_layout$(1))/final.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $$(eco_layout$(1))/final_gds.log 2>&1 \
		|| { tail -20 $$(eco_layout$(1))/final_gds.log; rm -f $$@; exit 1; }

SIGNOFF_INPUTS_dsr_top_eco$(1) := $$(eco_layout$(1))/final.def $$(eco_layout$(1))/final.gds views$(1)

.PHONY: signoff-dsr_top_eco$(1)
signoff-dsr_top_eco$(1): $(BUILD)/dsr_top$(1)/synth/dsr_top.v $$(SIGNOFF_INPUTS_dsr_top_eco$(1)) $(BENCH_SRC)
	signoff run signoff/dsr_top_eco$(1).toml $$(SIGNOFF_ARGS) --out $(BUILD)/signoff/dsr_top_eco$(1)
endef
$(eval $(call eco_revision,))
$(eval $(call eco_revision,_1200))

eco: $(ECO_LAYOUT)/final.gds runs/img/dsr_top_eco_routed.png

eco_1200: $(eco_layout_1200)/final.gds

.PHONY: eco eco_1200

# The ECO's port budgets in the constraints as the timer reads them. The
# sign-off command holds the constraints to the first matching port entry,
# which is the base revision's, so this check stands in for the tighter
# entries of the ECO's configuration.
ECO_BUDGET_RULES ?= input s_axis_t* 489 output s_axis_* 445 input echo_* 400 output ref_* 445 \
	input ring_in_* 2000 output ring_out_* 2000
ECO_BUDGET_BASE_SDC ?= constraints/dsr_top.sdc
eco_budgets = mkdir -p $(2) && BUDGET_OUT=$(2) BUDGET_DB=$(ECO_LAYOUT)/final.odb BUDGET_SDC="$(1)" \
	BUDGET_RULES="$(ECO_BUDGET_RULES)" BUDGET_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -threads 2 -no_splash -exit scripts/port_budgets.tcl

.PHONY: check-eco-budgets check-eco-budgets-fault
check-eco-budgets: $(ECO_LAYOUT)/final.odb
	$(call eco_budgets,$(ECO_SDC) constraints/dsr_top_func.sdc,$(ECO_CHECKS_OUT)/budgets)

# The base revision's constraints must fail the ECO's budgets
check-eco-budgets-fault: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_CHECKS_OUT)/faults
	@! ( $(call eco_budgets,$(ECO_BUDGET_BASE_SDC) constraints/dsr_top_func.sdc,$(ECO_CHECKS_OUT)/faults/budgets) ) \
	    > $(ECO_CHECKS_OUT)/faults/budgets.log 2>&1 \
	    || { cat $(ECO_CHECKS_OUT)/faults/budgets.log; echo "check-eco-budgets-fault: FAIL, the base budgets passed"; exit 1; }
	@grep "FAIL" $(ECO_CHECKS_OUT)/faults/budgets.log
	@grep -q "FAIL input s_axis_t\*" $(ECO_CHECKS_OUT)/faults/budgets.log \
	    && grep -q "FAIL output ref_\*" $(ECO_CHECKS_OUT)/faults/budgets.log \
	    || { echo "check-eco-budgets-fault: FAIL, a base budget went unreported"; exit 1; }
	@echo "check-eco-budgets-fault: PASS, the check fails on the base revision's budgets"

# The ECO configuration against the locked limits, for CI
.PHONY: lock-eco
lock-eco: $(BENCH_SRC)
	signoff run signoff/dsr_top_eco.toml --only lock,design --out $(BUILD)/signoff/lock_eco

# Equivalence of the ECO netlist with the frozen RTL, partitions as boxes
.PHONY: equiv-eco
equiv-eco: $(ECO_LAYOUT)/final.v $(BUILD)/dsr_top/synth/dsr_top.v
	@tools/equiv.sh dsr_top $< $(BUILD)/dsr_top/synth/stages $(BUILD)/dsr_top_eco/equiv $(THREADS) $(RTL_dsr_top)
