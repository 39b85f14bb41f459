# Secunda-DSR build

LEVELS := dsr_lane dsr_encoder dsr_top

# The 1.2 GHz grade of every level: the same design with its own clock, port
# budgets and settings where they differ, built in a folder of its own
GRADE_LEVELS := $(LEVELS:%=%_1200)
design_of = $(patsubst %_1200,%,$(1))
grade_of = $(if $(filter %_1200,$(1)),_1200)
BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all synth signoff ci
all: synth

# Sources of each level, as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_dsr_top := $(call design_files,design.json)
RTL_dsr_lane := $(call design_files,designs/dsr_lane.json)
RTL_dsr_encoder := $(call design_files,designs/dsr_encoder.json)

SDC_dsr_lane := constraints/dsr_lane.sdc constraints/partition.sdc
SDC_dsr_encoder := constraints/dsr_encoder.sdc constraints/partition.sdc
SDC_dsr_top := constraints/dsr_top.sdc
$(foreach level,$(LEVELS),$(eval RTL_$(level)_1200 := $(RTL_$(level))))
$(foreach level,$(LEVELS),$(eval SDC_$(level)_1200 := constraints/$(level)_1200.sdc constraints/grade_1200.sdc $(SDC_$(level))))

# Count a committed file as changed only when its content changes, so that a
# fresh checkout over an old build folder redoes only what differs. A stamp
# keeps the file's hash and is rewritten only when the hash changes.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.sha
FORCE:

# The top's bench: the locked testbench with the tests that the current
# RTL adds, applied to a copy
BENCH_SRC := $(BUILD)/bench/dsr_top_tb.sv
$(BENCH_SRC): $(call stamp,tb/dsr_top_tb.sv tb/dsr_top_tb.patch)
	@mkdir -p $(@D)
	patch --fuzz=0 --no-backup-if-mismatch -s -o "$$(realpath -m $@)" tb/dsr_top_tb.sv tb/dsr_top_tb.patch

.PHONY: bench-src
bench-src: $(BENCH_SRC)

# Synthesis and equivalence rules
include tools/tools.mk

# Layout rules, and the I/O ECO revision on the base's routed top
-include flow/flow.mk
-include eco/eco.mk

# The project's own checks: four-state reset, SLVT share, scan shift, spare
# cells and flat timing across the hierarchy
include scripts/checks.mk
include scripts/spares.mk
include scripts/flat.mk
include scripts/eco_checks.mk
include scripts/grade_checks.mk
include scripts/handoff.mk

# Partition views and hand-off models against their layouts
include scripts/models.mk

# Repair cells and power by class
include scripts/repair.mk

# Flow timing against sign-off's on the final layouts
include scripts/correlate.mk

# Setup paths by cause
include scripts/path_classes.mk

# Repair tests and the encoder throughput case on the top's bench
include scripts/repairs.mk

# Synthesis
synth: $(LEVELS:%=synth-%)
synth_1200: $(GRADE_LEVELS:%=synth-%)
.PHONY: synth_1200 $(LEVELS:%=synth-%) $(GRADE_LEVELS:%=synth-%)
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/$(call design_of,$(level)).v))

# Sign-off of each level: whole, and early on the placed DEF of the lane and
# the synthesized netlist of the other levels
EARLY_dsr_lane := $(BUILD)/dsr_lane/layout/placed.def
EARLY_dsr_encoder := $(BUILD)/dsr_encoder/synth/dsr_encoder.v
EARLY_dsr_top := $(BUILD)/dsr_top/synth/dsr_top.v
EARLY_dsr_lane_1200 := $(BUILD)/dsr_lane_1200/layout/placed.def
EARLY_dsr_encoder_1200 := $(BUILD)/dsr_encoder_1200/synth/dsr_encoder.v
EARLY_dsr_top_1200 := $(BUILD)/dsr_top_1200/synth/dsr_top.v

# A whole run needs the layout; flow/flow.mk names its files in SIGNOFF_INPUTS_<level>
define signoff_rules
.PHONY: signoff-$(1) early-$(1)
signoff-$(1): $(BUILD)/$(1)/synth/$(call design_of,$(1)).v $$(SIGNOFF_INPUTS_$(1)) $(BENCH_SRC)
	signoff run signoff/$(1).toml $$(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1)

early-$(1): $(EARLY_$(1)) $(BENCH_SRC)
	signoff run signoff/$(1).toml --early $(EARLY_$(1)) --out $(BUILD)/signoff/early_$(1)
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call signoff_rules,$(level))))

# Whole sign-off: every level to GDS with the partitions' views, the
# command on each level, and the project's own checks on the final layouts.
# Run it as make -k signoff to see every verdict.
SIGNOFF_INPUTS_dsr_top += views
FINAL_CHECK_VARS := $(foreach level,$(LEVELS),CHECK_NETLIST_$(level)=$(BUILD)/$(level)/layout/final.v \
	CHECK_LAYOUT_$(level)=$(BUILD)/$(level)/layout/final.def)

signoff: signoff-dsr_lane signoff-dsr_encoder signoff-dsr_top signoff-dsr_top_eco signoff-checks \
	signoff-checks-eco signoff-dsr_lane_1200 signoff-dsr_encoder_1200 signoff-dsr_top_1200 \
	signoff-dsr_top_eco_1200 signoff-checks-1200 signoff-checks-eco-1200 signoff-checks-handoff

# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

# The top's levels check reads the partitions' own runs, so under make
# signoff both revisions of the top run after both partitions
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-dsr_top signoff-dsr_top_eco: | signoff-dsr_lane signoff-dsr_encoder
signoff-dsr_top_1200 signoff-dsr_top_eco_1200: | signoff-dsr_lane_1200 signoff-dsr_encoder_1200
signoff-checks-handoff: | signoff-dsr_top signoff-dsr_top_eco signoff-dsr_top_1200 signoff-dsr_top_eco_1200
endif

# The hand-off views of all four revisions, their constraints timed alone
# against each configuration's sign-off run, every hand-off check seen
# failing, and every timing model against its layout
.PHONY: signoff-checks-handoff
signoff-checks-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-ports handoff-fault check-models check-models-fault

.PHONY: signoff-checks signoff-checks-eco
signoff-checks: $(foreach level,$(LEVELS),$(SIGNOFF_INPUTS_$(level)))
	$(MAKE) --no-print-directory $(FINAL_CHECK_VARS) $(LEVELS:%=check-floorplan-%) checks check-faults \
	    check-flat check-flat-fault check-floorplan-fault $(LEVELS:%=check-spares-%) check-spares-fault

# The same checks on the ECO revision
signoff-checks-eco: $(SIGNOFF_INPUTS_dsr_top_eco)
	$(MAKE) --no-print-directory $(FINAL_CHECK_VARS) checks-eco check-faults-eco check-spares-dsr_top_eco

# Bench and mutants on the RTL: the top's bench, which tests the lanes where
# they stand, and the encoder's own bench
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: bench bench-dsr_encoder
bench: $(BENCH_SRC)
	signoff run signoff/dsr_top.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

bench-dsr_encoder:
	signoff run signoff/dsr_encoder.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_dsr_encoder

# Continuous integration: each check runs on its own. A failure fails the run
# unless tb/pending lists it, by the check's name for the project's own
# checks, or by its sign-off key (the run then says OPEN).
CI_CHECKS := bench bench-dsr_encoder lock-eco synth-dsr_lane synth-dsr_encoder synth-dsr_top \
	early-dsr_encoder early-dsr_top ci-layout place-dsr_lane early-dsr_lane equiv-placed-dsr_lane \
	lock-1200 synth-dsr_lane_1200 synth-dsr_encoder_1200 synth-dsr_top_1200 early-dsr_encoder_1200 \
	early-dsr_top_1200 place-dsr_lane_1200 early-dsr_lane_1200 check-repairs check-throughput

# The 1.2 GHz grade's configurations against their locked limits
GRADE_CONFIGS := $(GRADE_LEVELS) dsr_top_eco_1200
.PHONY: lock-1200
lock-1200: $(BENCH_SRC)
	@for config in $(GRADE_CONFIGS); do \
	    signoff run signoff/$$config.toml --only lock,design --out $(BUILD)/signoff/lock_$$config || exit 1; \
	done

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; unlisted=0; \
	for check in $(CI_CHECKS); do \
	    echo "ci: $$check"; \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/ci/$$check.log 2>&1; then \
	        if grep -q "^OPEN " $(BUILD)/ci/$$check.log; then \
	            failed=$$((failed + 1)); \
	            grep -A1 "^OPEN " $(BUILD)/ci/$$check.log; \
	            echo "ci: $$check failed, listed in tb/pending"; \
	        else \
	            passed=$$((passed + 1)); \
	            echo "ci: $$check passed"; \
	        fi; \
	    else \
	        failed=$$((failed + 1)); \
	        tail -15 $(BUILD)/ci/$$check.log; \
	        if grep -q "^$$check[[:space:]]" tb/pending 2>/dev/null; then \
	            echo "ci: $$check failed, listed in tb/pending"; \
	        else \
	            unlisted=$$((unlisted + 1)); \
	            echo "ci: $$check FAILED"; \
	        fi; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$unlisted -eq 0
