# Flat timing of the top with its partitions

FLAT_OUT := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_SKEW_LIMIT ?= 100
FLAT_PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

FLAT_NETLIST_TOP ?= $(BUILD)/dsr_top/layout/final.v
FLAT_NETLIST_ENCODER ?= $(BUILD)/dsr_encoder/layout/final.v
FLAT_NETLIST_LANE ?= $(BUILD)/dsr_lane/layout/final.v
FLAT_SPEF_TOP ?= $(BUILD)/dsr_top/layout/final.spef
FLAT_SPEF_ENCODER ?= $(BUILD)/dsr_encoder/layout/final.spef
FLAT_SPEF_LANE ?= $(BUILD)/dsr_lane/layout/final.spef

# Constraints of the top by name, as constraints/<prefix>.sdc and
# <prefix>_shift.sdc. Give FLAT_CORE_PERIOD to hold the functional runs to
# a speed grade's clock, so that a wrong prefix fails.
FLAT_SDC_PREFIX ?= dsr_top
FLAT_CORE_PERIOD ?=

FLAT_MODES := func shift shift_free skew
FLAT_CORNERS := ss ff
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# One run of the router's timer: mode, corner, output folder, extra environment
flat_run = mkdir -p $(3) && { FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_CONSTRAINTS=constraints FLAT_SDC_PREFIX=$(FLAT_SDC_PREFIX) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	$(if $(FLAT_CORE_PERIOD),FLAT_CORE_PERIOD=$(FLAT_CORE_PERIOD)) \
	FLAT_NETLIST_TOP=$(FLAT_NETLIST_TOP) FLAT_NETLIST_ENCODER=$(FLAT_NETLIST_ENCODER) \
	FLAT_NETLIST_LANE=$(FLAT_NETLIST_LANE) FLAT_SPEF_TOP=$(FLAT_SPEF_TOP) \
	FLAT_SPEF_ENCODER=$(FLAT_SPEF_ENCODER) FLAT_SPEF_LANE=$(FLAT_SPEF_LANE) $(4) \
	$(PNR) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl; echo $$? > $(3)/status; } 2>&1 \
	| tee $(3)/run.log; exit $$(cat $(3)/status)

.PHONY: check-flat check-flat-fault clock-levels $(FLAT_RUNS:%=flat-%)

# Every mode at both corners; make -j2 runs two side by side
check-flat: $(FLAT_RUNS:%=flat-%)

$(FLAT_RUNS:%=flat-%): flat-%:
	@$(call flat_run,$(patsubst %_ss,%,$(patsubst %_ff,%,$*)),$(lastword $(subst _, ,$*)),$(FLAT_OUT)/$*)

# Each check must fail on a bad input
FLAT_FAULT := $(FLAT_OUT)/fault
FLAT_SLOW_SPEF := $(FLAT_FAULT)/dsr_lane_slow_clock.spef
FLAT_OPEN_NETLIST := $(FLAT_FAULT)/dsr_top_open_clock.v

# Expect a run to fail with a given message: mode, corner, extra environment,
# message, bad input, and the run's folder name where it differs from
# mode_corner
flat_fault_run = $(FLAT_FAULT)/$(or $(6),$(1)_$(2))
flat_expect_fail = echo "$@: $(1) $(2) on $(5)"; \
	if ( $(call flat_run,$(1),$(2),$(flat_fault_run),$(3)) ) > $(flat_fault_run).log 2>&1; then \
	    cat $(flat_fault_run).log; echo "$@: FAIL, the $(1) $(2) run passed on $(5)"; exit 1; fi; \
	grep -E "FAIL|$(4)" $(flat_fault_run)/run.log; \
	grep -q "$(4)" $(flat_fault_run)/run.log \
	    || { echo "$@: FAIL, the $(1) $(2) run failed without naming $(4)"; exit 1; }

# Copy the constraints with the AXI4-Stream inputs 300 ps later and 200 ps
# of hold asked at the output bus, in the base and the ECO files
FLAT_LATE_PORTS = $(FLAT_FAULT)/late_ports
flat_late_ports = rm -rf $(FLAT_LATE_PORTS) && cp -r constraints $(FLAT_LATE_PORTS) && \
	sed -i -e 's/-max \$$\(eco_\)\{0,1\}stream_delay \[get_ports {s_axis_tdata/-max [expr {$$\1stream_delay + 300}] [get_ports {s_axis_tdata/' \
	    -e 's/^\(set_output_delay .*\) -min 0 \[get_ports {ref_data/\1 -min -200 [get_ports {ref_data/' \
	    $(FLAT_LATE_PORTS)/dsr_top.sdc $(FLAT_LATE_PORTS)/dsr_top_eco.sdc && \
	test $$(diff -r constraints $(FLAT_LATE_PORTS) | grep -c "^>") -eq 4 \
	    || { echo "$@: FAIL, the port delays to change were not found"; exit 1; }; \
	diff -r constraints $(FLAT_LATE_PORTS) | grep "^>"

check-flat-fault:
	@mkdir -p $(FLAT_FAULT)
	@$(FLAT_PYTHON) scripts/flat_fault.py slow-clock $(FLAT_SPEF_LANE) $(FLAT_SLOW_SPEF) --factor 3
	@$(FLAT_PYTHON) scripts/flat_fault.py open-clock $(FLAT_NETLIST_TOP) $(FLAT_OPEN_NETLIST)
	@$(call flat_expect_fail,skew,ss,FLAT_SPEF_u_lane2=$(FLAT_SLOW_SPEF),skew across the levels,lane 2 with its clock wires three times slower)
	@$(call flat_expect_fail,func,ff,FLAT_SPEF_u_lane2=$(FLAT_SLOW_SPEF),hold slack,lane 2 with its clock wires three times slower)
	@$(call flat_expect_fail,shift_free,ff,FLAT_NETLIST_TOP=$(FLAT_OPEN_NETLIST),scan flops without a clock,a top scan flop with an open clock pin)
	@$(flat_late_ports)
	@$(call flat_expect_fail,func,ss,FLAT_CONSTRAINTS=$(FLAT_LATE_PORTS),setup slack -[0-9.]* ps from the input ports,AXI4-Stream inputs 300 ps later,func_ss_late_ports)
	@$(call flat_expect_fail,func,ff,FLAT_CONSTRAINTS=$(FLAT_LATE_PORTS),hold slack -[0-9.]* ps to the output ports,200 ps of hold asked at the output bus,func_ff_late_ports)
	@$(if $(FLAT_CORE_PERIOD),$(call flat_expect_fail,func,ss,FLAT_SDC_PREFIX=dsr_top,core_clk period,the 1.125 GHz constraints))
	@echo "check-flat-fault: PASS, every flat check fails on its bad input"

# Clock arrivals by level of the skew runs, each grade's against 1.125 GHz
CLOCK_LEVELS_BASE ?= $(FLAT_OUT)
CLOCK_LEVELS_GRADE ?= $(BUILD)/flat_1200

clock-levels:
	@for corner in $(FLAT_CORNERS); do \
	    $(FLAT_PYTHON) scripts/clock_levels.py $(CLOCK_LEVELS_BASE)/skew_$$corner $(CLOCK_LEVELS_GRADE)/skew_$$corner || exit 1; \
	done
