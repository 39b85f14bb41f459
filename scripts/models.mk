# Timing models against their layouts

MODELS_OUT := $(BUILD)/models
MODELS_THREADS ?= $(THREADS)
MODELS_CORNERS := ss ff

# An arc may differ from its layout by the tolerance and by a share of the
# delay of the wire between its port and the next pin, which the model
# lumps into the port's capacitance. The specification derives both.
MODELS_TOLERANCE ?= 1.8
MODELS_WIRE_SHARE ?= 0.65

# The partitions' views of both grades, with which the tops are signed
# off, and the tops' hand-off models of every revision
MODELS_PARTITION_VIEWS := $(foreach block,$(LAYOUT_PARTITIONS),$(block) $(block)_1200)
MODELS_HANDOFF_VIEWS := $(HANDOFF_REVISIONS:%=handoff_%)
MODELS_VIEWS := $(MODELS_PARTITION_VIEWS) $(MODELS_HANDOFF_VIEWS)

# Level, layout, constraints and model of each view, by corner in the model's name
$(foreach view,$(MODELS_PARTITION_VIEWS),$(eval MODELS_LEVEL_$(view) := $(view)) \
	$(eval MODELS_LAYOUT_$(view) := $(call layout_dir,$(view))) \
	$(eval MODELS_SDC_$(view) := constraints/$(view).sdc) \
	$(eval MODELS_LIB_$(view) := $(call layout_dir,$(view))/$(call design_of,$(view))_%.lib))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval MODELS_LEVEL_handoff_$(revision) := dsr_top$(call grade_of,$(revision))) \
	$(eval MODELS_LAYOUT_handoff_$(revision) := $(HANDOFF_LAYOUT_$(revision))) \
	$(eval MODELS_SDC_handoff_$(revision) := $(HANDOFF_SDC_$(revision))) \
	$(eval MODELS_LIB_handoff_$(revision) := $(HANDOFF)/$(revision)/dsr_top_%.lib))

# A top is timed flat, with the netlist and extraction of each partition of
# its grade in place of the partitions' models
models_partitions = $(if $(filter handoff_%,$(1)),$(foreach block,$(LAYOUT_PARTITIONS),$(block) \
	$(call layout_dir,$(block)$(call grade_of,$(1)))/final.v $(call layout_dir,$(block)$(call grade_of,$(1)))/final.spef))
models_inputs = $(MODELS_LAYOUT_$(1))/final.v $(MODELS_LAYOUT_$(1))/final.spef \
	$(filter-out dsr_%,$(call models_partitions,$(1))) \
	$(call stamp,scripts/model_timing.tcl flow/load.tcl $(call layout_settings,$(MODELS_LEVEL_$(1))) \
	$(wildcard constraints/*.sdc) $(LAYOUT_TOOL_SETUP) $(LAYOUT_TOOL_SETUP_$(call design_of,$(MODELS_LEVEL_$(1)))))

# Measure one view's layout at one corner: view, corner
models_measure = $(call layout_env,$(MODELS_LEVEL_$(1))) FLOW_RESULTS=$(MODELS_OUT)/$(1)_$(2) \
	FLOW_SDC=$(MODELS_SDC_$(1)) FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS= MODEL_VIEW=$(1) MODEL_CORNER=$(2) \
	MODEL_OUT=$(MODELS_OUT)/$(1)_$(2) MODEL_NETLIST=$(MODELS_LAYOUT_$(1))/final.v \
	MODEL_SPEF=$(MODELS_LAYOUT_$(1))/final.spef MODEL_PARTITIONS="$(call models_partitions,$(1))" \
	MODEL_PARTITION_INSTANCES=$(if $(filter handoff_%,$(1)),5,0) \
	$(PNR) -threads $(MODELS_THREADS) -no_splash -exit scripts/model_timing.tcl

# Compare a model with a measurement: name, model, measurement, report
models_compare = python3 scripts/model_compare.py $(2) $(3) --name "$(1)" --tolerance $(MODELS_TOLERANCE) \
	--wire-share $(MODELS_WIRE_SHARE) --report $(4)

define models_view_corner
$(MODELS_OUT)/$(1)_$(2)/ports.csv: SHELL := /bin/bash
$(MODELS_OUT)/$(1)_$(2)/ports.csv: $(call models_inputs,$(1))
	@mkdir -p $$(@D)
	@$(call models_measure,$(1),$(2)) 2>&1 | tee $$(@D)/run.log | grep --line-buffered "^models "; \
	if [ $$$${PIPESTATUS[0]} -ne 0 ]; then tail -20 $$(@D)/run.log; rm -f $$@; exit 1; fi

.PHONY: check-models-$(1)-$(2)
check-models-$(1)-$(2): $(MODELS_OUT)/$(1)_$(2)/ports.csv $(subst %,$(2),$(MODELS_LIB_$(1))) $(call stamp,scripts/model_compare.py)
	@$(call models_compare,$(1) $(2),$(subst %,$(2),$(MODELS_LIB_$(1))),$$<,$(MODELS_OUT)/$(1)_$(2)/report.tsv)
endef
$(foreach view,$(MODELS_VIEWS),$(foreach corner,$(MODELS_CORNERS),$(eval $(call models_view_corner,$(view),$(corner)))))

define models_view
.PHONY: check-models-$(1)
check-models-$(1): $(MODELS_CORNERS:%=check-models-$(1)-%)
endef
$(foreach view,$(MODELS_VIEWS),$(eval $(call models_view,$(view))))

# Every view, then one table of the worst difference of each port group,
# which is written whatever the views' verdicts
.PHONY: check-models check-models-fault
check-models:
	@status=0; $(MAKE) --no-print-directory -k $(MODELS_VIEWS:%=check-models-%) || status=1; \
	python3 scripts/model_compare.py --summary $(MODELS_OUT)/summary.tsv \
		$(foreach view,$(MODELS_VIEWS),$(foreach corner,$(MODELS_CORNERS),$(MODELS_OUT)/$(view)_$(corner)/report.tsv)) \
		|| status=1; \
	if [ $$status -ne 0 ]; then echo "check-models: FAIL"; exit 1; fi; echo "check-models: PASS"

# Show that the comparison fails on a copy of the lane's SS model with the
# setup arc of lw_last moved by 2 ps more than the tolerance, where its port
# wire adds a fifth of a picosecond
MODELS_FAULT := $(MODELS_OUT)/fault
check-models-fault: $(MODELS_OUT)/dsr_lane_ss/ports.csv $(subst %,ss,$(MODELS_LIB_dsr_lane)) $(call stamp,scripts/model_compare.py)
	@mkdir -p $(MODELS_FAULT)
	@python3 scripts/model_compare.py --move lw_last core_clk setup_rising rise_constraint \
		$$(python3 -c 'print($(MODELS_TOLERANCE) + 2)') $(subst %,ss,$(MODELS_LIB_dsr_lane)) $(MODELS_FAULT)/dsr_lane_ss.lib
	@echo "check-models-fault: the lane's SS model with the setup arc of lw_last moved by $(MODELS_TOLERANCE) + 2 ps"
	@if $(call models_compare,dsr_lane ss moved,$(MODELS_FAULT)/dsr_lane_ss.lib,$<,$(MODELS_FAULT)/report.tsv) \
		> $(MODELS_FAULT)/compare.log 2>&1; then \
		cat $(MODELS_FAULT)/compare.log; echo "check-models-fault: FAIL, the moved arc passed"; exit 1; fi
	@grep "lw_last setup rise/rise to core_clk: model .* off by" $(MODELS_FAULT)/compare.log
	@grep -q "FAIL, 1 arc off" $(MODELS_FAULT)/compare.log \
		|| { cat $(MODELS_FAULT)/compare.log; echo "check-models-fault: FAIL, other arcs than the moved one failed"; exit 1; }
	@echo "check-models-fault: PASS, the comparison fails on the moved arc and on no other"
