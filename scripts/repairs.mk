# Repair tests and the encoder throughput case on the top's bench

REPAIRS_OUT := $(BUILD)/repairs
REPAIR_CASES := $(REPAIRS_OUT)/cases
REPAIR_BENCH := $(REPAIRS_OUT)/obj/bench
REPAIR_BENCH_FILES := $(RTL_dsr_top) $(sort $(wildcard sim/*.v)) $(BENCH_SRC)
REPAIR_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build the bench once for every run, with the options of the sign-off bench and the view of the lane bus
# at the lanes' ports that the ready_hold test reads
$(REPAIR_BENCH): $(call stamp,$(RTL_dsr_top) $(wildcard sim/*.v) tb/dsr_top_tb.sv tb/dsr_top_tb.patch) $(BENCH_SRC)
	@mkdir -p $(@D)
	@echo "repairs: building the bench in $(@D)"
	@$(BENCH_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j 4 \
	    -CFLAGS -O1 --Mdir $(@D) --top-module dsr_top_tb -o bench -Itb +define+LANE_BUS_VIEW $(REPAIR_BENCH_FILES) \
	    > $(REPAIRS_OUT)/build.log 2>&1 || { tail -30 $(REPAIRS_OUT)/build.log; rm -f $@; exit 1; }

# Cases of the repair tests and of the throughput runs, from the model
REPAIR_MODEL := $(call stamp,$(wildcard model/*.py))
$(REPAIR_CASES)/%/counts.hex: $(REPAIR_MODEL)
	@mkdir -p $(REPAIR_CASES)
	python3 -m model.repair_cases --out $(REPAIR_CASES) $*

# Each test with its case folder, one made above or a committed one
REPAIR_TESTS := select_wrap:$(REPAIR_CASES)/select_wrap strobe_edge:$(REPAIR_CASES)/strobe_edge \
	sensing_gap:$(REPAIR_CASES)/sensing_gap older_tag:$(REPAIR_CASES)/older_tag bank_free:$(REPAIR_CASES)/bank_free \
	reset_edge:tests/cases/misc bank_reuse:$(REPAIR_CASES)/bank_reuse half_discard:$(REPAIR_CASES)/half_discard \
	sensing_pause:$(REPAIR_CASES)/sensing_pause bank_order:$(REPAIR_CASES)/bank_order \
	given_up_slots:$(REPAIR_CASES)/given_up_slots close_contention:$(REPAIR_CASES)/close_contention \
	ready_hold:$(REPAIR_CASES)/ready_hold
REPAIR_CASE_FILES := $(foreach test,$(REPAIR_TESTS),$(lastword $(subst :, ,$(test)))/counts.hex)

.PHONY: check-repairs check-throughput
check-repairs: $(REPAIR_BENCH) $(REPAIR_CASE_FILES)
	@failed=0; \
	for entry in $(REPAIR_TESTS); do \
	    test=$${entry%%:*}; folder=$${entry#*:}; \
	    echo "check-repairs: $$test on $$folder"; \
	    scripts/bench_run.sh $(REPAIR_BENCH) $(REPAIRS_OUT)/$$test.log $$test $$folder $(REPAIR_PERIOD) \
	        || failed=$$((failed + 1)); \
	done; \
	echo "check-repairs: $$failed failed"; \
	test $$failed -eq 0

# The encoder's load of retransmissions: four full-band carriers, a sender order and every strobe on time
THROUGHPUT_CASE ?= throughput_rv3_lbrm950984
THROUGHPUT_ORDER ?= earliest
THROUGHPUT_LOG := $(REPAIRS_OUT)/$(THROUGHPUT_CASE)_$(THROUGHPUT_ORDER).log
check-throughput: $(REPAIR_BENCH) $(REPAIR_CASES)/$(THROUGHPUT_CASE)/counts.hex
	@echo "check-throughput: $(THROUGHPUT_CASE), sender order $(THROUGHPUT_ORDER)"
	@scripts/bench_run.sh $(REPAIR_BENCH) $(THROUGHPUT_LOG) throughput $(REPAIR_CASES)/$(THROUGHPUT_CASE) $(REPAIR_PERIOD) \
	    +order=$(THROUGHPUT_ORDER); status=$$?; \
	    grep -E "^throughput:|^FIGURE|^ENC_BITS [0-9]" $(THROUGHPUT_LOG); exit $$status
