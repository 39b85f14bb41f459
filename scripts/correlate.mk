# Flow timing against sign-off on the final layouts

CORRELATE_MODE ?= func
CORRELATE_PATHS ?= 20
CORRELATE_LIMIT ?= 3
CORRELATE_OUT := $(BUILD)/correlate

# Sign-off's run of a level, and the SDC files of its mode in its configuration
correlate_signoff = $(or $(CORRELATE_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
correlate_sdc = $(shell python3 -c 'import sys, tomllib; \
	modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	print(" ".join(next(m["sdc"] for m in modes if m["name"] == sys.argv[2])))' signoff/$(1).toml $(CORRELATE_MODE))

correlate_run = $(call layout_env,$(1)) FLOW_RESULTS=$(3) CORRELATE_DB=$(call layout_dir,$(1))/final.odb \
	CORRELATE_SIGNOFF=$(2) CORRELATE_MODE=$(CORRELATE_MODE) CORRELATE_SDC="$(call correlate_sdc,$(1))" \
	CORRELATE_PATHS=$(CORRELATE_PATHS) CORRELATE_LIMIT=$(CORRELATE_LIMIT) CORRELATE_SPEF=$(CORRELATE_SPEF) \
	$(PNR) -threads $(THREADS) -no_splash -exit scripts/correlate.tcl

.PHONY: correlate $(LAYOUT_LEVELS:%=correlate-%) correlate-fault

# Setup at SS and hold at FF on sign-off's worst endpoints of each level
correlate: $(LAYOUT_LEVELS:%=correlate-%)

$(LAYOUT_LEVELS:%=correlate-%): SHELL := /bin/bash
$(LAYOUT_LEVELS:%=correlate-%): correlate-%:
	@mkdir -p $(CORRELATE_OUT)/$*
	@$(call correlate_run,$*,$(call correlate_signoff,$*),$(CORRELATE_OUT)/$*) 2>&1 | tee $(CORRELATE_OUT)/$*.log; exit $${PIPESTATUS[0]}

# Shift sign-off's hold slacks of the lane by 10 ps, in its table and its
# report alike, and expect the comparison to fail on them
CORRELATE_FAULT := $(CORRELATE_OUT)/fault
correlate-fault: SHELL := /bin/bash
correlate-fault:
	@rm -rf $(CORRELATE_FAULT) && mkdir -p $(CORRELATE_FAULT)/timing/$(CORRELATE_MODE)
	@cp -r $(call correlate_signoff,dsr_lane)/timing/$(CORRELATE_MODE)/SS $(call correlate_signoff,dsr_lane)/timing/$(CORRELATE_MODE)/FF \
		$(CORRELATE_FAULT)/timing/$(CORRELATE_MODE)/
	@awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" { $$5 = sprintf("%.6f", $$5 + 0.010) } 1' \
		$(call correlate_signoff,dsr_lane)/timing/$(CORRELATE_MODE)/FF/sta.tsv > $(CORRELATE_FAULT)/timing/$(CORRELATE_MODE)/FF/sta.tsv
	@awk '/slack \((MET|VIOLATED)\)/ { sub(/-?[0-9.]+/, sprintf("%.4f", $$1 + 0.010)) } 1' \
		$(call correlate_signoff,dsr_lane)/timing/$(CORRELATE_MODE)/FF/hold.rpt > $(CORRELATE_FAULT)/timing/$(CORRELATE_MODE)/FF/hold.rpt
	@echo "correlate-fault: sign-off's FF hold slacks of dsr_lane moved by 10 ps"
	@$(call correlate_run,dsr_lane,$(CORRELATE_FAULT),$(CORRELATE_FAULT)) > $(CORRELATE_FAULT)/run.log 2>&1; status=$$?; \
	grep -E "^correlate:" $(CORRELATE_FAULT)/run.log; \
	if [ $$status -ne 0 ] && grep -q " over$$" $(CORRELATE_FAULT)/run.log; then \
		echo "correlate-fault: the comparison failed on the moved slacks, as it must"; \
	else \
		echo "correlate-fault: the comparison passed moved slacks (exit $$status)"; exit 1; \
	fi
