# Own checks on the 1.2 GHz grade

GRADE_CHECKS_OUT := $(BUILD)/checks_1200
GRADE_ECO_LAYOUT := $(call layout_dir,dsr_top_eco_1200)
GRADE_CHECK_THREADS ?= 4

# The ECO budgets at 55% and 50% of 833 ps, the other ports at the grade's
# base budgets
GRADE_ECO_BUDGET_RULES := input s_axis_t* 459 output s_axis_* 417 input echo_* 375 output ref_* 417 \
	input ring_in_* 2000 output ring_out_* 2000

# Point every check at the grade's layouts, netlists, views, constraints
# and output folders. The spare check keeps each design's own settings.
GRADE_CHECK_VARS := \
	$(foreach level,$(LEVELS),CHECK_NETLIST_$(level)=$(call layout_dir,$(level)_1200)/final.v \
	    CHECK_LAYOUT_$(level)=$(call layout_dir,$(level)_1200)/final.def \
	    CHECK_SYNTH_$(level)=$(call layout_netlist,$(level)_1200) \
	    SPARES_DEF_$(level)=$(call layout_dir,$(level)_1200)/final.def) \
	CHECKS_OUT=$(GRADE_CHECKS_OUT) SPARES_OUT=$(GRADE_CHECKS_OUT)/spares \
	TOP_BLOCK_LEFS='$(call top_block_lefs,dsr_top_1200)' TOP_BLOCK_LIBS='$(call top_block_libs,dsr_top_1200)' \
	FLAT_OUT=$(BUILD)/flat_1200 FLAT_SDC_PREFIX=dsr_top_1200 FLAT_CORE_PERIOD=833 \
	FLAT_NETLIST_TOP=$(call layout_dir,dsr_top_1200)/final.v \
	FLAT_NETLIST_ENCODER=$(call layout_dir,dsr_encoder_1200)/final.v \
	FLAT_NETLIST_LANE=$(call layout_dir,dsr_lane_1200)/final.v \
	FLAT_SPEF_TOP=$(call layout_dir,dsr_top_1200)/final.spef \
	FLAT_SPEF_ENCODER=$(call layout_dir,dsr_encoder_1200)/final.spef \
	FLAT_SPEF_LANE=$(call layout_dir,dsr_lane_1200)/final.spef \
	ECO_LAYOUT=$(GRADE_ECO_LAYOUT) ECO_SDC=constraints/dsr_top_eco_1200.sdc \
	ECO_BASE_LEVEL=dsr_top_1200 ECO_BASE_DEF=$(call layout_dir,dsr_top_1200)/final.def \
	ECO_CHECKS_OUT=$(BUILD)/checks_eco_1200 ECO_FLAT_OUT=$(BUILD)/flat_eco_1200 \
	ECO_FLAT_SDC_PREFIX=dsr_top_eco_1200 ECO_BUDGET_BASE_SDC=constraints/dsr_top_1200.sdc \
	ECO_BUDGET_RULES='$(GRADE_ECO_BUDGET_RULES)' SPARES_DEF_dsr_top_eco=$(GRADE_ECO_LAYOUT)/final.def

.PHONY: signoff-checks-1200 signoff-checks-eco-1200 check-floorplan-fault-1200

signoff-checks-1200: $(foreach level,$(GRADE_LEVELS),$(SIGNOFF_INPUTS_$(level)))
	$(MAKE) --no-print-directory $(GRADE_CHECK_VARS) $(GRADE_LEVELS:%=check-floorplan-%) checks check-faults \
	    check-flat check-flat-fault check-floorplan-fault-1200 $(LEVELS:%=check-spares-%) check-spares-fault

signoff-checks-eco-1200: $(SIGNOFF_INPUTS_dsr_top_eco_1200)
	$(MAKE) --no-print-directory $(GRADE_CHECK_VARS) checks-eco check-faults-eco check-spares-dsr_top_eco

# The floorplan check on a faulty copy of the grade's placed lane and top,
# written beside the checks and not into the layout folders
GRADE_FLOORPLAN_FAULTS := $(GRADE_CHECKS_OUT)/floorplan_faults

# Level, step, script, extra environment
grade_floorplan_run = $(call layout_env,$(1)) FLOW_RESULTS=$(GRADE_FLOORPLAN_FAULTS)/$(1) $(4) \
	$(PNR) -threads $(GRADE_CHECK_THREADS) -no_splash -log $(GRADE_FLOORPLAN_FAULTS)/$(1)/$(2).log -exit $(3)

# Link the placed database of a level into its fault folder
grade_floorplan_source = mkdir -p $(GRADE_FLOORPLAN_FAULTS)/$(1) && \
	test -e $(call layout_dir,$(1))/placed.odb || { echo "$@: FAIL, no $(call layout_dir,$(1))/placed.odb"; exit 1; }; \
	ln -sf $(abspath $(call layout_dir,$(1)))/placed.odb $(GRADE_FLOORPLAN_FAULTS)/$(1)/placed.odb

.PHONY: check-floorplan-fault-dsr_lane_1200 check-floorplan-fault-dsr_top_1200
check-floorplan-fault-1200: check-floorplan-fault-dsr_lane_1200 check-floorplan-fault-dsr_top_1200

check-floorplan-fault-dsr_lane_1200:
	@$(call grade_floorplan_source,dsr_lane_1200)
	@echo "$@: a lane with a turned SRAM, a cell in a halo, an open chain and a small core"
	$(call grade_floorplan_run,dsr_lane_1200,floorplan_fault,scripts/floorplan_fault.tcl)
	! $(call grade_floorplan_run,dsr_lane_1200,check_placed_fault,scripts/check_floorplan.tcl,CHECK_DB=placed_fault)
	grep -q "^FAIL: macro .* is upright (R90)" $(GRADE_FLOORPLAN_FAULTS)/dsr_lane_1200/check_placed_fault.txt
	grep -q "^FAIL: macro .* halo hold no other cell" $(GRADE_FLOORPLAN_FAULTS)/dsr_lane_1200/check_placed_fault.txt
	grep -q "^FAIL: chain 3 runs from" $(GRADE_FLOORPLAN_FAULTS)/dsr_lane_1200/check_placed_fault.txt
	grep -q "^FAIL: starting utilization" $(GRADE_FLOORPLAN_FAULTS)/dsr_lane_1200/check_placed_fault.txt
	@echo "$@: the check fails on the faulty lane as it must"

check-floorplan-fault-dsr_top_1200:
	@$(call grade_floorplan_source,dsr_top_1200)
	@echo "$@: a top with a channel too wide and too little of M7 reserved"
	$(call grade_floorplan_run,dsr_top_1200,floorplan_fault_top,scripts/floorplan_fault_top.tcl)
	! $(call grade_floorplan_run,dsr_top_1200,check_placed_fault,scripts/check_floorplan.tcl,CHECK_DB=placed_fault)
	grep -q "^FAIL: every channel is at most" $(GRADE_FLOORPLAN_FAULTS)/dsr_top_1200/check_placed_fault.txt
	grep -q "^FAIL: M7 reserved over" $(GRADE_FLOORPLAN_FAULTS)/dsr_top_1200/check_placed_fault.txt
	@echo "$@: the check fails on the faulty top as it must"
