# Spare cells of every level

SPARES_OUT := $(BUILD)/checks/spares
SPARES_LEVELS := dsr_lane dsr_encoder dsr_top dsr_top_eco

# Final layout and settings of each level. The ECO revision keeps the base
# top's spares, so it is held to the top's distance.
SPARES_DEF_dsr_lane ?= $(BUILD)/dsr_lane/layout/final.def
SPARES_DEF_dsr_encoder ?= $(BUILD)/dsr_encoder/layout/final.def
SPARES_DEF_dsr_top ?= $(BUILD)/dsr_top/layout/final.def
SPARES_DEF_dsr_top_eco ?= $(BUILD)/dsr_top_eco/layout/final.def
$(foreach level,dsr_lane dsr_encoder dsr_top,$(eval SPARES_SETTINGS_$(level) ?= flow/settings/$(level).tcl))
SPARES_SETTINGS_dsr_top_eco ?= flow/settings/dsr_top.tcl

# The top reads its partitions as macros
SPARES_BLOCK_LEFS_dsr_top := $(TOP_BLOCK_LEFS)
SPARES_BLOCK_LEFS_dsr_top_eco := $(TOP_BLOCK_LEFS)
spares_lefs = $(addprefix --lef ,$(LAYOUT_LEFS) $(SPARES_BLOCK_LEFS_$(1)))


spares_check = $(CHECKS_PYTHON) scripts/check_spares.py $(1) $(2) --settings $(SPARES_SETTINGS_$(1)) \
	$(call spares_lefs,$(1))

.PHONY: check-spares check-spares-fault $(SPARES_LEVELS:%=check-spares-%)

check-spares: $(SPARES_LEVELS:%=check-spares-%)

# Distance to a spare of each kind, ties, clock and scan nets, and counts
$(SPARES_LEVELS:%=check-spares-%): check-spares-%:
	@mkdir -p $(SPARES_OUT)
	$(call spares_check,$*,$(SPARES_DEF_$*)) --report $(SPARES_OUT)/$*.txt

# A lane without the cluster whose loss hurts most, with a NAND input on a
# logic net, an inverter input on a clock net and a buffer input on a scan
# net, then the same lane with the NAND listed as used, and a cut DEF
SPARES_FAULT := $(SPARES_OUT)/faults
check-spares-fault:
	@mkdir -p $(SPARES_FAULT)
	$(CHECKS_PYTHON) scripts/spare_fault.py dsr_lane $(SPARES_DEF_dsr_lane) $(SPARES_FAULT)/dsr_lane.def \
	    $(call spares_lefs,dsr_lane) | tee $(SPARES_FAULT)/fault.log
	@! $(call spares_check,dsr_lane,$(SPARES_FAULT)/dsr_lane.def) > $(SPARES_FAULT)/dsr_lane.log 2>&1 \
	    || { cat $(SPARES_FAULT)/dsr_lane.log; echo "check-spares-fault: FAIL, the faulty lane passed"; exit 1; }
	@grep "FAIL" $(SPARES_FAULT)/dsr_lane.log
	@test $$(grep -c "FAIL distance [a-z]*: worst" $(SPARES_FAULT)/dsr_lane.log) -eq 11 \
	    || { echo "check-spares-fault: FAIL, a kind's distance went unreported"; exit 1; }
	@nand=$$(sed -n 's/^spare fault: \(spare_[0-9]*_4_nand\) B moved .*/\1/p' $(SPARES_FAULT)/fault.log); \
	    test -n "$$nand" && grep -q "FAIL tie: $$nand: input B on" $(SPARES_FAULT)/dsr_lane.log \
	    && grep -q "FAIL clock and scan: spare_[0-9]*_0_inverter pin A on clock net" $(SPARES_FAULT)/dsr_lane.log \
	    && grep -q "FAIL clock and scan: spare_[0-9]*_2_buffer pin A on scan net" $(SPARES_FAULT)/dsr_lane.log \
	    || { echo "check-spares-fault: FAIL, a moved spare input went unreported"; exit 1; }
	@echo "check-spares-fault: the same lane with the moved NAND and buffers listed as used"
	@sed -n 's/^spare fault: \(spare_[0-9]*_[234]_[a-z]*\) [AB] moved .*/\1/p' $(SPARES_FAULT)/fault.log > $(SPARES_FAULT)/used.txt
	@! $(call spares_check,dsr_lane,$(SPARES_FAULT)/dsr_lane.def) --allow-used $(SPARES_FAULT)/used.txt \
	    > $(SPARES_FAULT)/dsr_lane_used.log 2>&1 \
	    || { cat $(SPARES_FAULT)/dsr_lane_used.log; echo "check-spares-fault: FAIL, the faulty lane passed"; exit 1; }
	@grep "listed as used" $(SPARES_FAULT)/dsr_lane_used.log
	@test $$(wc -l < $(SPARES_FAULT)/used.txt) -eq 3 \
	    && ! grep -q "FAIL tie: $$(head -1 $(SPARES_FAULT)/used.txt):" $(SPARES_FAULT)/dsr_lane_used.log \
	    && grep -q "FAIL clock and scan: spare_[0-9]*_0_inverter pin A on clock net" $(SPARES_FAULT)/dsr_lane_used.log \
	    && grep -q "FAIL clock and scan: spare_[0-9]*_2_buffer pin A on scan net" $(SPARES_FAULT)/dsr_lane_used.log \
	    && grep -q "note: spare_[0-9]*_3_buffer pin A reads .*, a functional net that also feeds a scan pin" \
	        $(SPARES_FAULT)/dsr_lane_used.log \
	    && ! grep -q "FAIL distance" $(SPARES_FAULT)/dsr_lane_used.log \
	    || { echo "check-spares-fault: FAIL, the listed spares were not judged as used"; exit 1; }
	@echo "check-spares-fault: a lane DEF cut in the middle of its nets"
	@head -c $$(( $$(grep -b -m1 "^NETS " $(SPARES_DEF_dsr_lane) | cut -d: -f1) + 100000 )) $(SPARES_DEF_dsr_lane) \
	    > $(SPARES_FAULT)/dsr_lane_cut.def
	@! $(call spares_check,dsr_lane,$(SPARES_FAULT)/dsr_lane_cut.def) > $(SPARES_FAULT)/dsr_lane_cut.log 2>&1 \
	    || { cat $(SPARES_FAULT)/dsr_lane_cut.log; echo "check-spares-fault: FAIL, the cut DEF passed"; exit 1; }
	@grep "FAIL cannot run" $(SPARES_FAULT)/dsr_lane_cut.log \
	    || { echo "check-spares-fault: FAIL, the cut DEF failed without saying so"; exit 1; }
	@echo "check-spares-fault: PASS, the check fails on each faulty lane"
