# Own checks: four-state reset, SLVT share and scan shift

CHECKS_OUT := $(BUILD)/checks
CHECKS_PYTHON ?= python3
CHECK_LEVELS := dsr_lane dsr_encoder dsr_top

# The simulator command line comes from the tool rules as SIM, with {files}
# standing for the file list and {top} for the top module
export SIM

# Newest layout of a level, else its synthesized netlist
checks_newest = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null))
checks_layout = $(or $(CHECK_LAYOUT_$(1)),$(call checks_newest,$(addprefix $(BUILD)/$(1)/layout/,final.def placed.def scan_stitch.def)),$(wildcard $(BUILD)/$(1)/synth/$(1).v),$(BUILD)/$(1)/layout/placed.def)

# Newest stitched netlist of a level
checks_stitched = $(or $(CHECK_NETLIST_$(1)),$(call checks_newest,$(addprefix $(BUILD)/$(1)/layout/,final.v placed.v scan_stitch.v)),$(BUILD)/$(1)/layout/placed.v)

# Synthesized netlist of a level, before scan insertion
checks_synthesized = $(or $(CHECK_SYNTH_$(1)),$(BUILD)/$(1)/synth/$(1).v)

# Say so when the placed database has changed since the netlist was written
checks_stale = netlist=$(call checks_stitched,$(1)); database=$$(dirname $$netlist)/placed.odb; \
	if [ -e $$database ] && [ $$database -nt $$netlist ]; then \
	    echo "check-scan: note: $$netlist is older than $$database"; fi

.PHONY: checks check-xcheck check-slvt check-scan $(CHECK_LEVELS:%=check-scan-%) $(CHECK_LEVELS:%=check-scan-capture-%)
.PHONY: check-faults check-xcheck-fault check-slvt-fault check-scan-fault check-scan-capture-fault

checks: check-xcheck check-slvt check-scan check-sat-counter

# No control output unknown after the resets, on the RTL and the netlists.
# A netlist named in CHECK_SYNTH_<level> takes the place of the one under
# $(BUILD), and every netlist must then exist.
xcheck_netlists = $(strip $(foreach level,$(CHECK_LEVELS),$(if $(CHECK_SYNTH_$(level)),--netlist $(level)=$(CHECK_SYNTH_$(level)))))

check-xcheck:
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) scripts/xcheck.py --out $(CHECKS_OUT)/xcheck --build $(BUILD)$(if $(xcheck_netlists), \
	    $(xcheck_netlists) --require-netlists)

# SLVT at most 32% of the cells of each level
check-slvt:
	$(CHECKS_PYTHON) scripts/slvt_share.py $(foreach level,$(CHECK_LEVELS),$(call checks_layout,$(level)))

# Shift through every chain of each level, then load, capture once and
# unload; the top runs with its partitions
check-scan: $(CHECK_LEVELS:%=check-scan-%) $(CHECK_LEVELS:%=check-scan-capture-%)

check-scan-dsr_lane check-scan-dsr_encoder: check-scan-%:
	@$(call checks_stale,$*)
	$(CHECKS_PYTHON) scripts/scan_shift.py $* $(call checks_stitched,$*) --out $(CHECKS_OUT)/scan

check-scan-dsr_top:
	@$(foreach level,$(CHECK_LEVELS),$(call checks_stale,$(level));)
	$(CHECKS_PYTHON) scripts/scan_shift.py dsr_top $(call checks_stitched,dsr_top) --out $(CHECKS_OUT)/scan \
	    --block dsr_encoder=$(call checks_stitched,dsr_encoder) --block dsr_lane=$(call checks_stitched,dsr_lane)

# Compare the unloaded capture with the synthesized netlist's
check-scan-capture-dsr_lane check-scan-capture-dsr_encoder: check-scan-capture-%:
	$(CHECKS_PYTHON) scripts/scan_capture.py $* $(call checks_stitched,$*) $(call checks_synthesized,$*) \
	    --out $(CHECKS_OUT)/scan_capture

check-scan-capture-dsr_top:
	$(CHECKS_PYTHON) scripts/scan_capture.py dsr_top $(call checks_stitched,dsr_top) $(call checks_synthesized,dsr_top) \
	    --block dsr_encoder=$(call checks_stitched,dsr_encoder) --block dsr_lane=$(call checks_stitched,dsr_lane) \
	    --reference-block dsr_encoder=$(call checks_synthesized,dsr_encoder) \
	    --reference-block dsr_lane=$(call checks_synthesized,dsr_lane) --out $(CHECKS_OUT)/scan_capture

# Each check must fail on a bad input
check-faults: check-xcheck-fault check-slvt-fault check-scan-fault check-scan-capture-fault check-sat-counter-fault

check-xcheck-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	@echo "check-xcheck-fault: the RTL without the reset of ref_valid"
	@! $(CHECKS_PYTHON) scripts/xcheck.py --fault --out $(CHECKS_OUT)/faults/xcheck \
	    > $(CHECKS_OUT)/faults/xcheck.log 2>&1 \
	    || { cat $(CHECKS_OUT)/faults/xcheck.log; echo "check-xcheck-fault: FAIL, the check passed"; exit 1; }
	@grep -q "ref_ flags unknown" $(CHECKS_OUT)/faults/xcheck/rtl_together.log \
	    || { echo "check-xcheck-fault: FAIL, the unknown ref_valid went unreported"; exit 1; }
	@echo "check-xcheck-fault: PASS, the check fails on the unknown ref_valid"

# Every RVT cell of the lane turned SLVT
check-slvt-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	@layout=$(call checks_layout,dsr_lane); \
	    fault=$(CHECKS_OUT)/faults/slvt_$$(basename $$layout); \
	    sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $$layout > $$fault && \
	    ! $(CHECKS_PYTHON) scripts/slvt_share.py $$fault > $(CHECKS_OUT)/faults/slvt.log 2>&1 \
	    || { cat $(CHECKS_OUT)/faults/slvt.log; echo "check-slvt-fault: FAIL, the check passed"; exit 1; }
	@grep "SLVT .* FAIL" $(CHECKS_OUT)/faults/slvt.log
	@echo "check-slvt-fault: PASS, the check fails on the SLVT-heavy lane"

# A lane with a broken chain and two exchanged outputs, and a top with a
# ring_clk flop on a core_clk chain
check-scan-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	$(CHECKS_PYTHON) scripts/scan_fault.py dsr_lane $(call checks_stitched,dsr_lane) \
	    $(CHECKS_OUT)/faults/scan_dsr_lane.v --break-chain 3 --swap 2 5
	@! $(CHECKS_PYTHON) scripts/scan_shift.py dsr_lane $(CHECKS_OUT)/faults/scan_dsr_lane.v \
	    --out $(CHECKS_OUT)/faults/scan > $(CHECKS_OUT)/faults/scan_dsr_lane.log 2>&1 \
	    || { cat $(CHECKS_OUT)/faults/scan_dsr_lane.log; echo "check-scan-fault: FAIL, the lane passed"; exit 1; }
	@grep -E "FAIL chain (2|3|5):" $(CHECKS_OUT)/faults/scan_dsr_lane.log
	@test $$(grep -cE "FAIL chain (3: broken|2: scan_out\[2\] starts at scan_in\[5\]|[235]: no pattern)" \
	    $(CHECKS_OUT)/faults/scan_dsr_lane.log) -eq 5 \
	    || { echo "check-scan-fault: FAIL, a lane fault went unreported"; exit 1; }
	$(CHECKS_PYTHON) scripts/scan_fault.py dsr_top $(call checks_stitched,dsr_top) \
	    $(CHECKS_OUT)/faults/scan_dsr_top.v --ring-flop 0
	@! $(CHECKS_PYTHON) scripts/scan_shift.py dsr_top $(CHECKS_OUT)/faults/scan_dsr_top.v \
	    --block dsr_encoder=$(call checks_stitched,dsr_encoder) --block dsr_lane=$(call checks_stitched,dsr_lane) \
	    --out $(CHECKS_OUT)/faults/scan > $(CHECKS_OUT)/faults/scan_dsr_top.log 2>&1 \
	    || { cat $(CHECKS_OUT)/faults/scan_dsr_top.log; echo "check-scan-fault: FAIL, the top passed"; exit 1; }
	@grep -E "FAIL chain 0:" $(CHECKS_OUT)/faults/scan_dsr_top.log
	@grep -q "FAIL chain 0: mixes clock domains" $(CHECKS_OUT)/faults/scan_dsr_top.log \
	    && grep -q "FAIL chain 0: no pattern came out" $(CHECKS_OUT)/faults/scan_dsr_top.log \
	    || { echo "check-scan-fault: FAIL, the mixed chain went unreported"; exit 1; }
	@echo "check-scan-fault: PASS, the check fails on each faulty netlist"

# A capture edge 3 ns after scan_en falls, test_mode falling 5 ns after
# scan_en, a lane flop whose D input is inverted and one renamed
CAPTURE_FAULTS := $(CHECKS_OUT)/scan_capture/faults
check-scan-capture-fault:
	@mkdir -p $(CAPTURE_FAULTS)
	@echo "check-scan-capture-fault: the capture edge 3 ns after scan_en falls"
	@! $(CHECKS_PYTHON) scripts/scan_capture.py dsr_lane $(call checks_stitched,dsr_lane) \
	    $(call checks_synthesized,dsr_lane) --capture-test-mode 0 --capture-delay-ps 3000 \
	    --out $(CAPTURE_FAULTS)/early > $(CAPTURE_FAULTS)/early.log 2>&1 \
	    || { cat $(CAPTURE_FAULTS)/early.log; echo "check-scan-capture-fault: FAIL, the early edge passed"; exit 1; }
	@grep "stitched run: .*core_clk edge 3.000 ns after scan_en changed" $(CAPTURE_FAULTS)/early.log \
	    || { echo "check-scan-capture-fault: FAIL, the early edge went unreported"; exit 1; }
	@echo "check-scan-capture-fault: test_mode falling 5 ns after scan_en"
	@! $(CHECKS_PYTHON) scripts/scan_capture.py dsr_lane $(call checks_stitched,dsr_lane) \
	    $(call checks_synthesized,dsr_lane) --capture-test-mode 0 --test-mode-delay-ps 5000 \
	    --out $(CAPTURE_FAULTS)/late > $(CAPTURE_FAULTS)/late.log 2>&1 \
	    || { cat $(CAPTURE_FAULTS)/late.log; echo "check-scan-capture-fault: FAIL, the late test_mode passed"; exit 1; }
	@grep "stitched run: .*core_clk edge 5.000 ns after test_mode changed" $(CAPTURE_FAULTS)/late.log \
	    || { echo "check-scan-capture-fault: FAIL, the late test_mode went unreported"; exit 1; }
	@$(CHECKS_PYTHON) scripts/scan_fault.py dsr_lane $(call checks_stitched,dsr_lane) \
	    $(CAPTURE_FAULTS)/dsr_lane_data.v --invert-data 3 > $(CAPTURE_FAULTS)/data_fault.log \
	    || { cat $(CAPTURE_FAULTS)/data_fault.log; exit 1; }
	@cat $(CAPTURE_FAULTS)/data_fault.log
	@! $(CHECKS_PYTHON) scripts/scan_capture.py dsr_lane $(CAPTURE_FAULTS)/dsr_lane_data.v \
	    $(call checks_synthesized,dsr_lane) --out $(CAPTURE_FAULTS)/data > $(CAPTURE_FAULTS)/data.log 2>&1 \
	    || { cat $(CAPTURE_FAULTS)/data.log; echo "check-scan-capture-fault: FAIL, the inverted D input passed"; exit 1; }
	@grep "scan: FAIL" $(CAPTURE_FAULTS)/data.log
	@flop=$$(sed -n 's/^scan fault: D input of \(.*\) on chain 3 inverted$$/\1/p' $(CAPTURE_FAULTS)/data_fault.log); \
	    found=$$(grep "scan: FAIL test_mode [01]: chain 3: 1 of" $(CAPTURE_FAULTS)/data.log | grep -cF "$$flop"); \
	    test -n "$$flop" && test $$found -ge 1 && test $$found -eq $$(grep -c "scan: FAIL" $(CAPTURE_FAULTS)/data.log) \
	    || { echo "check-scan-capture-fault: FAIL, the inverted D input went unreported"; exit 1; }
	@$(CHECKS_PYTHON) scripts/scan_fault.py dsr_lane $(call checks_stitched,dsr_lane) \
	    $(CAPTURE_FAULTS)/dsr_lane_renamed.v --rename-flop 5 > $(CAPTURE_FAULTS)/renamed_fault.log \
	    || { cat $(CAPTURE_FAULTS)/renamed_fault.log; exit 1; }
	@cat $(CAPTURE_FAULTS)/renamed_fault.log
	@! $(CHECKS_PYTHON) scripts/scan_capture.py dsr_lane $(CAPTURE_FAULTS)/dsr_lane_renamed.v \
	    $(call checks_synthesized,dsr_lane) --capture-test-mode 0 --out $(CAPTURE_FAULTS)/renamed \
	    > $(CAPTURE_FAULTS)/renamed.log 2>&1 \
	    || { cat $(CAPTURE_FAULTS)/renamed.log; echo "check-scan-capture-fault: FAIL, the renamed flop passed"; exit 1; }
	@grep -E "FAIL register .* is not in the (synthesized|stitched) netlist" $(CAPTURE_FAULTS)/renamed.log
	@test $$(grep -cE "FAIL register .* is not in the (synthesized|stitched) netlist" $(CAPTURE_FAULTS)/renamed.log) -eq 2 \
	    || { echo "check-scan-capture-fault: FAIL, the renamed flop went unreported"; exit 1; }
	@echo "check-scan-capture-fault: PASS, the check fails on each broken protocol and each faulty netlist"

# Placed cells of each level by class, and their growth from synthesis
.PHONY: cell-classes
cell-classes:
	$(CHECKS_PYTHON) scripts/cell_classes.py --build $(BUILD) \
	    $(addprefix --lef ,$(LAYOUT_LEFS) $(TOP_BLOCK_LEFS)) $(CHECK_LEVELS)

# The same for the 1.2 GHz grade's levels
.PHONY: cell-classes-1200
cell-classes-1200:
	$(CHECKS_PYTHON) scripts/cell_classes.py --build $(BUILD) \
	    $(addprefix --lef ,$(LAYOUT_LEFS) $(call top_block_lefs,dsr_top_1200)) \
	    $(foreach level,$(CHECK_LEVELS),--def $(level)=$(BUILD)/$(level)_1200/layout/final.def \
	        --netlist $(level)=$(BUILD)/$(level)_1200/layout/final.v \
	        --report $(level)=$(BUILD)/$(level)_1200/layout/final_report.txt \
	        --synth $(level)=$(BUILD)/$(level)_1200/synth/$(level).v) \
	    $(CHECK_LEVELS)

# Unit test of the saturating counter at widths 8, 10 and 12. The 32-bit
# counters of the top need 2^32 events to saturate, which no test of the
# top reaches, so the long branch is tested here at a small width.
SAT_COUNTER_OUT := $(CHECKS_OUT)/sat_counter
.PHONY: check-sat-counter check-sat-counter-fault
check-sat-counter:
	$(CHECKS_PYTHON) scripts/sat_counter.py --src . --out $(SAT_COUNTER_OUT)/counter

# The same test on a copy whose long counter wraps instead of saturating
check-sat-counter-fault: check-sat-counter
	@mkdir -p $(SAT_COUNTER_OUT)
	@echo "check-sat-counter-fault: the counter with low_ones & high_ones stuck at 0"
	@! $(CHECKS_PYTHON) scripts/sat_counter.py --src . --fault --out $(SAT_COUNTER_OUT)/fault \
	    > $(SAT_COUNTER_OUT)/fault.log 2>&1 \
	    || { cat $(SAT_COUNTER_OUT)/fault.log; echo "check-sat-counter-fault: FAIL, the check passed"; exit 1; }
	@grep -E "mismatch|FAIL" $(SAT_COUNTER_OUT)/fault.log
	@grep -q "width 10: mismatch in cycle [0-9]*: count 0x000, expected 0x3ff" $(SAT_COUNTER_OUT)/fault.log \
	    && grep -q "width 12: mismatch in cycle [0-9]*: count 0x000, expected 0xfff" $(SAT_COUNTER_OUT)/fault.log \
	    || { echo "check-sat-counter-fault: FAIL, the wrap went unreported"; exit 1; }
	@echo "check-sat-counter-fault: PASS, the check fails on the counter that wraps"
