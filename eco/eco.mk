# I/O ECO revision of the top, on the base revision's routed database

ECO_LAYOUT := $(LAYOUT_ROOT)/dsr_top_eco/layout
ECO_BASE := $(call layout_dir,dsr_top)
ECO_SDC := constraints/dsr_top_eco.sdc
ECO_INPUTS := $(call stamp,eco/eco.tcl eco/settings.tcl flow/corners.tcl flow/load.tcl flow/extract_routed.tcl flow/settings/dsr_top.tcl \
	$(ECO_SDC) constraints/dsr_top_eco_flow.sdc constraints/dsr_top.sdc constraints/dsr_top_flow.sdc \
	$(LAYOUT_TOOL_SETUP) $(LAYOUT_TOOL_SETUP_dsr_top))

eco_env = $(call layout_env,dsr_top) FLOW_RESULTS=$(ECO_LAYOUT) FLOW_SDC=$(ECO_SDC) \
	ECO_BASE_DB=$(ECO_BASE)/final.odb
eco_run = $(eco_env) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -log $(ECO_LAYOUT)/$(1).log -exit $(2)

# RTL and test changes of the revision stand as patches in eco/, which are
# applied to a copy of rtl/ and tb/. This revision has none.
ECO_PATCHES := $(wildcard eco/*.patch)
ifneq ($(ECO_PATCHES),)
$(error eco: $(ECO_PATCHES) need a resynthesis of the copy, which the ECO flow does not have)
endif

# Move the pins, the buffers behind them and route the moved nets
$(ECO_LAYOUT)/eco.odb: $(ECO_INPUTS) $(ECO_BASE)/final.odb $(call layout_blocks,dsr_top)
	@mkdir -p $(@D)
	$(call eco_run,eco,eco/eco.tcl)

# Fill and write the revision's views with the base revision's last stage
$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v &: \
		$(call stamp,flow/finish.tcl) $(ECO_LAYOUT)/eco.odb
	$(call eco_run,finish,flow/finish.tcl)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(call layout_blocks_gds,dsr_top)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_LAYOUT)/final.lyt --reference-dir $(ECO_LAYOUT) \
		--lef-files $(LAYOUT_LEFS) $(call layout_blocks_lef,dsr_top)
	GDS_ALLOW_EMPTY='$(LAYOUT_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dsr_top \
		-rd in_def=$(ECO_LAYOUT)/final.def \
		-rd in_files="$(LAYOUT_CELL_GDS) $(call layout_blocks_gds,dsr_top)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO_LAYOUT)/final.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/final_gds.log; rm -f $@; exit 1; }

SIGNOFF_INPUTS_dsr_top_eco := $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds views

eco: $(ECO_LAYOUT)/final.gds runs/img/dsr_top_eco_routed.png

.PHONY: eco signoff-dsr_top_eco
signoff-dsr_top_eco: $(BUILD)/dsr_top/synth/dsr_top.v $(SIGNOFF_INPUTS_dsr_top_eco)
	signoff run signoff/dsr_top_eco.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dsr_top_eco

# The ECO's port budgets in the constraints as the timer reads them. The
# sign-off command holds the constraints to the first matching port entry,
# which is the base revision's, so this check stands in for the tighter
# entries of the ECO's configuration.
ECO_BUDGET_RULES := input s_axis_t* 489 output s_axis_* 445 input echo_* 400 output ref_* 445 \
	input ring_in_* 2000 output ring_out_* 2000
eco_budgets = mkdir -p $(2) && BUDGET_OUT=$(2) BUDGET_DB=$(ECO_LAYOUT)/final.odb BUDGET_SDC="$(1)" \
	BUDGET_RULES="$(ECO_BUDGET_RULES)" BUDGET_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -threads 2 -no_splash -exit scripts/port_budgets.tcl

.PHONY: check-eco-budgets check-eco-budgets-fault
check-eco-budgets: $(ECO_LAYOUT)/final.odb
	$(call eco_budgets,$(ECO_SDC) constraints/dsr_top_func.sdc,$(BUILD)/checks_eco/budgets)

# The base revision's constraints must fail the ECO's budgets
check-eco-budgets-fault: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(BUILD)/checks_eco/faults
	@! ( $(call eco_budgets,constraints/dsr_top.sdc constraints/dsr_top_func.sdc,$(BUILD)/checks_eco/faults/budgets) ) \
	    > $(BUILD)/checks_eco/faults/budgets.log 2>&1 \
	    || { cat $(BUILD)/checks_eco/faults/budgets.log; echo "check-eco-budgets-fault: FAIL, the base budgets passed"; exit 1; }
	@grep "FAIL" $(BUILD)/checks_eco/faults/budgets.log
	@grep -q "FAIL input s_axis_t\*" $(BUILD)/checks_eco/faults/budgets.log \
	    && grep -q "FAIL output ref_\*" $(BUILD)/checks_eco/faults/budgets.log \
	    || { echo "check-eco-budgets-fault: FAIL, a base budget went unreported"; exit 1; }
	@echo "check-eco-budgets-fault: PASS, the check fails on the base revision's budgets"

# The ECO configuration against the locked limits, for CI
.PHONY: lock-eco
lock-eco:
	signoff run signoff/dsr_top_eco.toml --only lock,design --out $(BUILD)/signoff/lock_eco

# Equivalence of the ECO netlist with the frozen RTL, partitions as boxes
.PHONY: equiv-eco
equiv-eco: $(ECO_LAYOUT)/final.v $(BUILD)/dsr_top/synth/dsr_top.v
	@tools/equiv.sh dsr_top $< $(BUILD)/dsr_top/synth/stages $(BUILD)/dsr_top_eco/equiv $(THREADS) $(RTL_dsr_top)
