# Repair cells by the paths they serve, and power by cell class

# Layouts and sign-off runs to read; {level} stands for each level. For a
# copy of another build's layouts, with each level's files in one folder:
#   make repair-classes REPAIR_LAYOUT_ROOT=COPY REPAIR_LAYOUT_DIR= \
#       REPAIR_SIGNOFF='RUNS/{level}'
REPAIR_LAYOUT_ROOT ?= $(BUILD)
REPAIR_LAYOUT_DIR ?= layout
REPAIR_SYNTH ?= $(BUILD)/{level}/synth/{level}.v
REPAIR_SIGNOFF ?= $(BUILD)/signoff/{level}
REPAIR_OUT ?= $(BUILD)/repair
REPAIR_THREADS ?= 3
REPAIR_PYTHON ?= python3

repair_layout = $(REPAIR_LAYOUT_ROOT)/$(1)/$(REPAIR_LAYOUT_DIR)
repair_run = $(REPAIR_PYTHON) scripts/repair_classes.py \
	--layout '$(call repair_layout,{level})' --synth '$(REPAIR_SYNTH)' --signoff '$(REPAIR_SIGNOFF)' \
	$(addprefix --lef ,$(LAYOUT_LEFS)) --platform $(PLATFORM_DIR) --constraints constraints \
	--timer $(OPENROAD) --threads $(REPAIR_THREADS)

.PHONY: repair-classes repair-classes-fault

# Hold chains, setup repair cells and standard-cell power of every level
repair-classes:
	$(repair_run) --out $(REPAIR_OUT) $(addprefix --partition ,$(LAYOUT_PARTITIONS)) $(CHECK_LEVELS)

# The script must fail on a cell that it cannot class: rename one hold
# buffer of the lane to a name that no class takes
REPAIR_FAULT := $(REPAIR_OUT)/fault
repair-classes-fault:
	@mkdir -p $(REPAIR_FAULT)
	@sed '0,/^    - hold[0-9]* /s//    - spare_buffer /' $(call repair_layout,dsr_lane)/final.def \
	    > $(REPAIR_FAULT)/dsr_lane_renamed.def
	@grep -q "^    - spare_buffer BUF" $(REPAIR_FAULT)/dsr_lane_renamed.def \
	    || { echo "repair-classes-fault: FAIL, no hold buffer was renamed"; exit 1; }
	@if $(repair_run) --out $(REPAIR_FAULT) --def dsr_lane=$(REPAIR_FAULT)/dsr_lane_renamed.def dsr_lane \
	    > $(REPAIR_FAULT)/renamed.log 2>&1; then \
	    cat $(REPAIR_FAULT)/renamed.log; echo "repair-classes-fault: FAIL, the renamed buffer passed"; exit 1; fi
	@grep "spare_buffer\|FAIL" $(REPAIR_FAULT)/renamed.log
	@grep -q "spare_buffer .*is in no class" $(REPAIR_FAULT)/renamed.log \
	    || { echo "repair-classes-fault: FAIL, the run failed without naming the renamed buffer"; exit 1; }
	@echo "repair-classes-fault: PASS, a cell of no class fails the run"
