# Own checks on the counter-clear revisions of the top

CLEAR_CHECKS_OUT := $(BUILD)/checks_clear
CLEAR_CHECK_REVISIONS := dsr_top_clear dsr_top_eco_clear
CLEAR_SDC_PREFIX_dsr_top_clear := dsr_top
CLEAR_SDC_PREFIX_dsr_top_eco_clear := dsr_top_eco
clear_check_netlist = $(BUILD)/$(1)/layout/final.v

CLEAR_FLAT_RUNS := $(foreach revision,$(CLEAR_CHECK_REVISIONS),$(FLAT_RUNS:%=flat-$(revision)-%))

.PHONY: checks-clear $(CLEAR_CHECK_REVISIONS:%=check-scan-%) $(CLEAR_CHECK_REVISIONS:%=check-scan-capture-%)
.PHONY: $(CLEAR_CHECK_REVISIONS:%=check-xcheck-%) $(CLEAR_CHECK_REVISIONS:%=check-flat-%) $(CLEAR_FLAT_RUNS)

checks-clear: $(foreach revision,$(CLEAR_CHECK_REVISIONS),check-scan-$(revision) check-scan-capture-$(revision) \
	check-xcheck-$(revision) check-flat-$(revision) check-spares-$(revision)) check-sat-counter check-sat-counter-fault

# Shift every chain of the revision with its partitions, then a whole
# pattern against the patched RTL's synthesized netlist
$(CLEAR_CHECK_REVISIONS:%=check-scan-%): check-scan-%:
	$(CHECKS_PYTHON) scripts/scan_shift.py dsr_top $(call clear_check_netlist,$*) $(METAL_BLOCKS) \
	    --out $(CLEAR_CHECKS_OUT)/$*/scan

$(CLEAR_CHECK_REVISIONS:%=check-scan-capture-%): check-scan-capture-%: $(CLEAR_SYNTH)
	$(CHECKS_PYTHON) scripts/scan_capture.py dsr_top $(call clear_check_netlist,$*) $(CLEAR_SYNTH) $(METAL_BLOCKS) \
	    --reference-block dsr_encoder=$(call checks_synthesized,dsr_encoder) \
	    --reference-block dsr_lane=$(call checks_synthesized,dsr_lane) --out $(CLEAR_CHECKS_OUT)/$*/scan_capture

# No control output unknown after the resets, with the final netlists
$(CLEAR_CHECK_REVISIONS:%=check-xcheck-%): check-xcheck-%:
	@mkdir -p $(CLEAR_CHECKS_OUT)/$*
	$(CHECKS_PYTHON) scripts/xcheck.py --out $(CLEAR_CHECKS_OUT)/$*/xcheck --require-netlists \
	    --netlist dsr_top=$(call clear_check_netlist,$*) --netlist dsr_encoder=$(call checks_stitched,dsr_encoder) \
	    --netlist dsr_lane=$(call checks_stitched,dsr_lane)

# Flat timing of the revision with its partitions, every mode at SS and FF
$(foreach revision,$(CLEAR_CHECK_REVISIONS),$(eval check-flat-$(revision): $(FLAT_RUNS:%=flat-$(revision)-%)))

# (revision, run, mode, corner)
define clear_flat_run
flat-$(1)-$(2): $(BUILD)/$(1)/layout/final.v
	@$$(call flat_run,$(3),$(4),$(CLEAR_CHECKS_OUT)/$(1)/flat/$(2),FLAT_NETLIST_TOP=$(BUILD)/$(1)/layout/final.v \
	    FLAT_SPEF_TOP=$(BUILD)/$(1)/layout/final.spef FLAT_SDC_PREFIX=$(CLEAR_SDC_PREFIX_$(1)))
endef
$(foreach revision,$(CLEAR_CHECK_REVISIONS),$(foreach run,$(FLAT_RUNS),$(eval $(call clear_flat_run,$(revision),$(run),$(patsubst %_ss,%,$(patsubst %_ff,%,$(run))),$(lastword $(subst _, ,$(run)))))))

# The spares that each revision leaves: those of its metal base but the
# ones that the patch puts back on their tie net
CLEAR_SPARE_BASE_dsr_top_clear := dsr_top_metal
CLEAR_SPARE_BASE_dsr_top_eco_clear := dsr_top_eco_metal
.PHONY: $(CLEAR_CHECK_REVISIONS:%=check-spares-%)
$(CLEAR_CHECK_REVISIONS:%=check-spares-%): check-spares-%:
	@mkdir -p $(CLEAR_CHECKS_OUT)/$*
	python3 -c 'import json, sys; dead = set(json.load(open(sys.argv[1]))["dead_spares"]); \
	    [print(line.rstrip()) for line in open(sys.argv[2]) if line.split() and line.split()[0] not in dead]' \
	    $(BUILD)/$*/layout/patch.json $(BUILD)/$(CLEAR_SPARE_BASE_$*)/layout/used_spares.txt \
	    > $(CLEAR_CHECKS_OUT)/$*/used_spares.txt
	$(CHECKS_PYTHON) scripts/check_spares.py $* $(BUILD)/$*/layout/final.def --settings flow/settings/dsr_top.tcl \
	    $(call spares_lefs,dsr_top) --allow-used $(CLEAR_CHECKS_OUT)/$*/used_spares.txt \
	    --report $(CLEAR_CHECKS_OUT)/$*/spares.txt

# Unit test of the patched saturating counter at widths 8, 10 and 12. The
# 32-bit counters of the top need 2^32 events to saturate, which no test of
# the top reaches, so the long branch is tested here at a small width.
SAT_COUNTER_OUT := $(CLEAR_CHECKS_OUT)/sat_counter
.PHONY: check-sat-counter check-sat-counter-fault
check-sat-counter: $(CLEAR_SRC)/design.json
	$(CHECKS_PYTHON) scripts/sat_counter.py --src $(CLEAR_SRC) --out $(SAT_COUNTER_OUT)/counter

# The same test on a copy whose long counter wraps instead of saturating
check-sat-counter-fault: check-sat-counter
	@mkdir -p $(SAT_COUNTER_OUT)
	@echo "check-sat-counter-fault: the counter with low_ones & high_ones stuck at 0"
	@! $(CHECKS_PYTHON) scripts/sat_counter.py --src $(CLEAR_SRC) --fault --out $(SAT_COUNTER_OUT)/fault \
	    > $(SAT_COUNTER_OUT)/fault.log 2>&1 \
	    || { cat $(SAT_COUNTER_OUT)/fault.log; echo "check-sat-counter-fault: FAIL, the check passed"; exit 1; }
	@grep -E "mismatch|FAIL" $(SAT_COUNTER_OUT)/fault.log
	@grep -q "width 10: mismatch in cycle [0-9]*: count 0x000, expected 0x3ff" $(SAT_COUNTER_OUT)/fault.log \
	    && grep -q "width 12: mismatch in cycle [0-9]*: count 0x000, expected 0xfff" $(SAT_COUNTER_OUT)/fault.log \
	    || { echo "check-sat-counter-fault: FAIL, the wrap went unreported"; exit 1; }
	@echo "check-sat-counter-fault: PASS, the check fails on the counter that wraps"
