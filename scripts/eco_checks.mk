# Own checks on the I/O ECO revision of the top

ECO_LAYOUT ?= $(BUILD)/dsr_top_eco/layout
ECO_CHECKS_OUT := $(BUILD)/checks_eco
ECO_FLAT_OUT := $(BUILD)/flat_eco
ECO_CHECK_THREADS ?= 4
ECO_BASE_DEF ?= $(BUILD)/dsr_top/layout/final.def
ECO_BASE_LEVEL ?= dsr_top
ECO_FLAT_SDC_PREFIX ?= dsr_top_eco

# ECO top and the final partitions, which the ECO leaves untouched
CHECK_NETLIST_dsr_top_eco ?= $(ECO_LAYOUT)/final.v
CHECK_LAYOUT_dsr_top_eco ?= $(ECO_LAYOUT)/final.def
ECO_SPEF ?= $(ECO_LAYOUT)/final.spef
eco_partition = $(or $(CHECK_NETLIST_$(1)),$(BUILD)/$(1)/layout/final.v)
ECO_NETLIST = $(call checks_stitched,dsr_top_eco)
ECO_BLOCKS = --block dsr_encoder=$(call eco_partition,dsr_encoder) --block dsr_lane=$(call eco_partition,dsr_lane)

.PHONY: checks-eco check-faults-eco check-flat-eco check-flat-fault-eco check-scan-eco check-scan-capture-eco
.PHONY: check-xcheck-eco check-slvt-eco check-floorplan-eco check-scan-fault-eco check-scan-capture-fault-eco
.PHONY: check-xcheck-fault-eco check-slvt-fault-eco check-floorplan-fault-eco

checks-eco: check-floorplan-eco check-xcheck-eco check-slvt-eco check-scan-eco check-scan-capture-eco check-flat-eco \
	check-eco-budgets

check-faults-eco: check-floorplan-fault-eco check-xcheck-fault-eco check-slvt-fault-eco check-scan-fault-eco \
	check-scan-capture-fault-eco check-flat-fault-eco check-eco-budgets-fault

# Flat timing with the ECO top and the ECO constraints
ECO_FLAT_ENV = FLAT_NETLIST_TOP=$(ECO_NETLIST) FLAT_SPEF_TOP=$(ECO_SPEF) FLAT_SDC_PREFIX=$(ECO_FLAT_SDC_PREFIX)
ECO_FLAT_RUNS := $(FLAT_RUNS:%=flat-eco-%)
.PHONY: $(ECO_FLAT_RUNS)

check-flat-eco: $(ECO_FLAT_RUNS)

$(ECO_FLAT_RUNS): flat-eco-%:
	@$(call flat_run,$(patsubst %_ss,%,$(patsubst %_ff,%,$*)),$(lastword $(subst _, ,$*)),$(ECO_FLAT_OUT)/$*,$(ECO_FLAT_ENV))

# A lane with its clock wires three times slower under the ECO top, and the
# ECO's port delays beyond what the ports leave
check-flat-fault-eco: FLAT_FAULT := $(ECO_FLAT_OUT)/fault
check-flat-fault-eco:
	@mkdir -p $(FLAT_FAULT)
	@$(FLAT_PYTHON) scripts/flat_fault.py slow-clock $(FLAT_SPEF_LANE) $(FLAT_FAULT)/dsr_lane_slow_clock.spef --factor 3
	@$(call flat_expect_fail,skew,ss,$(ECO_FLAT_ENV) FLAT_SPEF_u_lane2=$(FLAT_FAULT)/dsr_lane_slow_clock.spef,skew across the levels,lane 2 with its clock wires three times slower)
	@$(call flat_expect_fail,func,ff,$(ECO_FLAT_ENV) FLAT_SPEF_u_lane2=$(FLAT_FAULT)/dsr_lane_slow_clock.spef,hold slack,lane 2 with its clock wires three times slower)
	@$(flat_late_ports)
	@$(call flat_expect_fail,func,ss,$(ECO_FLAT_ENV) FLAT_CONSTRAINTS=$(FLAT_LATE_PORTS),setup slack -[0-9.]* ps from the input ports,AXI4-Stream inputs 300 ps later,func_ss_late_ports)
	@$(call flat_expect_fail,func,ff,$(ECO_FLAT_ENV) FLAT_CONSTRAINTS=$(FLAT_LATE_PORTS),hold slack -[0-9.]* ps to the output ports,200 ps of hold asked at the output bus,func_ff_late_ports)
	@$(if $(FLAT_CORE_PERIOD),$(call flat_expect_fail,func,ss,$(ECO_FLAT_ENV) FLAT_SDC_PREFIX=dsr_top_eco,core_clk period,the 1.125 GHz constraints))
	@echo "check-flat-fault-eco: PASS, the flat checks fail on the slow lane clock and the late ports"

# Shift every chain of the top with its partitions, then a whole pattern
# against the synthesized netlists
check-scan-eco:
	$(CHECKS_PYTHON) scripts/scan_shift.py dsr_top $(ECO_NETLIST) $(ECO_BLOCKS) --out $(ECO_CHECKS_OUT)/scan

check-scan-capture-eco:
	$(CHECKS_PYTHON) scripts/scan_capture.py dsr_top $(ECO_NETLIST) $(call checks_synthesized,dsr_top) $(ECO_BLOCKS) \
	    --reference-block dsr_encoder=$(call checks_synthesized,dsr_encoder) \
	    --reference-block dsr_lane=$(call checks_synthesized,dsr_lane) --out $(ECO_CHECKS_OUT)/scan_capture

# No control output unknown after the resets, with the final netlists
check-xcheck-eco:
	@mkdir -p $(ECO_CHECKS_OUT)
	$(CHECKS_PYTHON) scripts/xcheck.py --out $(ECO_CHECKS_OUT)/xcheck --require-netlists \
	    --netlist dsr_top=$(ECO_NETLIST) --netlist dsr_encoder=$(call eco_partition,dsr_encoder) \
	    --netlist dsr_lane=$(call eco_partition,dsr_lane)

check-slvt-eco:
	$(CHECKS_PYTHON) scripts/slvt_share.py $(call checks_layout,dsr_top_eco)

# Pins, M7 reservation, channels and chains of the ECO database
check-floorplan-eco:
	@mkdir -p $(ECO_CHECKS_OUT)/floorplan
	$(call layout_env,$(ECO_BASE_LEVEL)) FLOW_RESULTS=$(ECO_LAYOUT) CHECK_DB=final CHECK_TARGET=dsr_top_eco \
	    CHECK_BASE_DEF=$(ECO_BASE_DEF) CHECK_OUT=$(ECO_CHECKS_OUT)/floorplan \
	    $(PNR) -threads $(ECO_CHECK_THREADS) -no_splash -log $(ECO_CHECKS_OUT)/floorplan/check.log \
	    -exit scripts/check_floorplan.tcl

# Base database against the ECO targets, then an ECO copy with an unmoved
# pin displaced, a strobe pin west of its span and an output pin on a
# reserved stripe
ECO_FLOORPLAN_FAULTS := $(ECO_CHECKS_OUT)/floorplan_faults
check-floorplan-fault-eco:
	@mkdir -p $(ECO_FLOORPLAN_FAULTS)/base $(ECO_FLOORPLAN_FAULTS)/moved
	@echo "check-floorplan-fault-eco: the base database against the ECO targets"
	@! $(call layout_env,$(ECO_BASE_LEVEL)) FLOW_RESULTS=$(dir $(ECO_BASE_DEF)) CHECK_DB=final CHECK_TARGET=dsr_top_eco \
	    CHECK_BASE_DEF=$(ECO_BASE_DEF) CHECK_OUT=$(ECO_FLOORPLAN_FAULTS)/base \
	    $(PNR) -threads $(ECO_CHECK_THREADS) -no_splash -log $(ECO_FLOORPLAN_FAULTS)/base/check.log \
	    -exit scripts/check_floorplan.tcl > $(ECO_FLOORPLAN_FAULTS)/base.log 2>&1 \
	    || { cat $(ECO_FLOORPLAN_FAULTS)/base.log; echo "check-floorplan-fault-eco: FAIL, the base database passed"; exit 1; }
	@grep "^FAIL" $(ECO_FLOORPLAN_FAULTS)/base/check_final.txt
	@grep -q "^FAIL: 324 ports of ref_\* echo_\* on the north edge" $(ECO_FLOORPLAN_FAULTS)/base/check_final.txt \
	    && grep -q "^FAIL: 324 moved ports of ref_\* echo_\* have their pins on M7" $(ECO_FLOORPLAN_FAULTS)/base/check_final.txt \
	    || { echo "check-floorplan-fault-eco: FAIL, the east pins went unreported"; exit 1; }
	@echo "check-floorplan-fault-eco: three pins of the ECO database displaced"
	@$(call layout_env,$(ECO_BASE_LEVEL)) FLOW_RESULTS=$(ECO_FLOORPLAN_FAULTS)/moved FAULT_SOURCE_DB=$(ECO_LAYOUT)/final.odb \
	    $(PNR) -threads $(ECO_CHECK_THREADS) -no_splash -log $(ECO_FLOORPLAN_FAULTS)/moved/fault.log \
	    -exit scripts/floorplan_fault_eco.tcl > $(ECO_FLOORPLAN_FAULTS)/moved.out 2>&1 \
	    || { cat $(ECO_FLOORPLAN_FAULTS)/moved.out; exit 1; }
	@grep "^fault:" $(ECO_FLOORPLAN_FAULTS)/moved.out
	@! $(call layout_env,$(ECO_BASE_LEVEL)) FLOW_RESULTS=$(ECO_FLOORPLAN_FAULTS)/moved CHECK_DB=final_fault \
	    CHECK_TARGET=dsr_top_eco CHECK_BASE_DEF=$(ECO_BASE_DEF) CHECK_OUT=$(ECO_FLOORPLAN_FAULTS)/moved \
	    $(PNR) -threads $(ECO_CHECK_THREADS) -no_splash -log $(ECO_FLOORPLAN_FAULTS)/moved/check.log \
	    -exit scripts/check_floorplan.tcl > $(ECO_FLOORPLAN_FAULTS)/moved.log 2>&1 \
	    || { cat $(ECO_FLOORPLAN_FAULTS)/moved.log; echo "check-floorplan-fault-eco: FAIL, the displaced pins passed"; exit 1; }
	@grep "^FAIL" $(ECO_FLOORPLAN_FAULTS)/moved/check_final_fault.txt
	@test $$(grep -c "^FAIL" $(ECO_FLOORPLAN_FAULTS)/moved/check_final_fault.txt) -eq 3 \
	    && grep -q "^FAIL: .* on the north edge within 0.6 to 1.0 of its length {echo_strobe\[0\]}$$" \
	        $(ECO_FLOORPLAN_FAULTS)/moved/check_final_fault.txt \
	    && grep -q "^FAIL: no moved pin overlaps .* {ref_valid\[0\]}$$" $(ECO_FLOORPLAN_FAULTS)/moved/check_final_fault.txt \
	    && grep -q "^FAIL: .* other ports keep their pins as in the base DEF {s_axis_tdata\[5\]}$$" \
	        $(ECO_FLOORPLAN_FAULTS)/moved/check_final_fault.txt \
	    || { echo "check-floorplan-fault-eco: FAIL, a displaced pin went unreported"; exit 1; }
	@echo "check-floorplan-fault-eco: PASS, the check fails on the base pins and on each displaced pin"

# ECO netlist with the driver of ref_valid[0] taken off the port
check-xcheck-fault-eco:
	@mkdir -p $(ECO_CHECKS_OUT)/faults
	@sed -e '0,/\.Y(ref_valid\[0\]))/s//.Y())/' $(ECO_NETLIST) > $(ECO_CHECKS_OUT)/faults/dsr_top_open_ref_valid.v
	@test $$(diff $(ECO_NETLIST) $(ECO_CHECKS_OUT)/faults/dsr_top_open_ref_valid.v | grep -c "^>") -eq 1 \
	    || { echo "check-xcheck-fault-eco: FAIL, no driver of ref_valid[0] found to open"; exit 1; }
	@echo "check-xcheck-fault-eco: the ECO top with ref_valid[0] undriven"
	@! $(CHECKS_PYTHON) scripts/xcheck.py --out $(ECO_CHECKS_OUT)/faults/xcheck --require-netlists \
	    --netlist dsr_top=$(ECO_CHECKS_OUT)/faults/dsr_top_open_ref_valid.v \
	    --netlist dsr_encoder=$(call eco_partition,dsr_encoder) --netlist dsr_lane=$(call eco_partition,dsr_lane) \
	    > $(ECO_CHECKS_OUT)/faults/xcheck.log 2>&1 \
	    || { cat $(ECO_CHECKS_OUT)/faults/xcheck.log; echo "check-xcheck-fault-eco: FAIL, the check passed"; exit 1; }
	@grep -H "^xcheck: .* unknown in [0-9]* samples" $(ECO_CHECKS_OUT)/faults/xcheck/*_together.log
	@cd $(ECO_CHECKS_OUT)/faults/xcheck && grep -q "ref_ flags unknown" gates_dsr_top_together.log gates_all_together.log \
	    && ! grep -q "ref_ flags unknown" rtl_together.log gates_dsr_lane_together.log gates_dsr_encoder_together.log \
	    || { echo "check-xcheck-fault-eco: FAIL, the undriven ref_valid[0] went unreported"; exit 1; }
	@echo "check-xcheck-fault-eco: PASS, the check fails on the undriven ref_valid[0]"

# Every RVT cell of the ECO top turned SLVT
check-slvt-fault-eco:
	@mkdir -p $(ECO_CHECKS_OUT)/faults
	@sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call checks_layout,dsr_top_eco) > $(ECO_CHECKS_OUT)/faults/slvt_final.def
	@! $(CHECKS_PYTHON) scripts/slvt_share.py $(ECO_CHECKS_OUT)/faults/slvt_final.def \
	    > $(ECO_CHECKS_OUT)/faults/slvt.log 2>&1 \
	    || { cat $(ECO_CHECKS_OUT)/faults/slvt.log; echo "check-slvt-fault-eco: FAIL, the check passed"; exit 1; }
	@grep "SLVT .* FAIL" $(ECO_CHECKS_OUT)/faults/slvt.log
	@echo "check-slvt-fault-eco: PASS, the check fails on the SLVT-heavy top"

# A ring_clk flop on a core_clk chain of the ECO top
check-scan-fault-eco:
	@mkdir -p $(ECO_CHECKS_OUT)/faults
	$(CHECKS_PYTHON) scripts/scan_fault.py dsr_top $(ECO_NETLIST) $(ECO_CHECKS_OUT)/faults/scan_dsr_top.v --ring-flop 0
	@! $(CHECKS_PYTHON) scripts/scan_shift.py dsr_top $(ECO_CHECKS_OUT)/faults/scan_dsr_top.v $(ECO_BLOCKS) \
	    --out $(ECO_CHECKS_OUT)/faults/scan > $(ECO_CHECKS_OUT)/faults/scan_dsr_top.log 2>&1 \
	    || { cat $(ECO_CHECKS_OUT)/faults/scan_dsr_top.log; echo "check-scan-fault-eco: FAIL, the top passed"; exit 1; }
	@grep -E "FAIL chain 0:" $(ECO_CHECKS_OUT)/faults/scan_dsr_top.log
	@grep -q "FAIL chain 0: mixes clock domains" $(ECO_CHECKS_OUT)/faults/scan_dsr_top.log \
	    && grep -q "FAIL chain 0: no pattern came out" $(ECO_CHECKS_OUT)/faults/scan_dsr_top.log \
	    || { echo "check-scan-fault-eco: FAIL, the mixed chain went unreported"; exit 1; }
	@echo "check-scan-fault-eco: PASS, the check fails on the mixed chain"

# An ECO top flop with its D input inverted
check-scan-capture-fault-eco:
	@mkdir -p $(ECO_CHECKS_OUT)/faults
	@$(CHECKS_PYTHON) scripts/scan_fault.py dsr_top $(ECO_NETLIST) $(ECO_CHECKS_OUT)/faults/capture_dsr_top.v \
	    --invert-data 0 > $(ECO_CHECKS_OUT)/faults/capture_fault.log \
	    || { cat $(ECO_CHECKS_OUT)/faults/capture_fault.log; exit 1; }
	@cat $(ECO_CHECKS_OUT)/faults/capture_fault.log
	@! $(CHECKS_PYTHON) scripts/scan_capture.py dsr_top $(ECO_CHECKS_OUT)/faults/capture_dsr_top.v \
	    $(call checks_synthesized,dsr_top) $(ECO_BLOCKS) \
	    --reference-block dsr_encoder=$(call checks_synthesized,dsr_encoder) \
	    --reference-block dsr_lane=$(call checks_synthesized,dsr_lane) --out $(ECO_CHECKS_OUT)/faults/scan_capture \
	    > $(ECO_CHECKS_OUT)/faults/capture.log 2>&1 \
	    || { cat $(ECO_CHECKS_OUT)/faults/capture.log; echo "check-scan-capture-fault-eco: FAIL, the inverted D input passed"; exit 1; }
	@grep "scan: FAIL" $(ECO_CHECKS_OUT)/faults/capture.log
	@flop=$$(sed -n 's/^scan fault: D input of \(.*\) on chain 0 inverted$$/\1/p' $(ECO_CHECKS_OUT)/faults/capture_fault.log); \
	    found=$$(grep "scan: FAIL test_mode [01]: chain 0: 1 of" $(ECO_CHECKS_OUT)/faults/capture.log | grep -cF "$$flop"); \
	    test -n "$$flop" && test $$found -ge 1 && test $$found -eq $$(grep -c "scan: FAIL" $(ECO_CHECKS_OUT)/faults/capture.log) \
	    || { echo "check-scan-capture-fault-eco: FAIL, the inverted D input went unreported"; exit 1; }
	@echo "check-scan-capture-fault-eco: PASS, the check fails on the inverted D input"
