# Tool commands for synthesis, layout and equivalence

PNR := laypnr

# Commands of the router's own, which every layout run loads for flow/
LAYOUT_TOOL_SETUP := tools/layout_commands.tcl

# Leave out the router's buffering of wires over hardened blocks at the top
LAYOUT_TOOL_SETUP_dsr_top := tools/layout_setup.tcl

# Synthesis runs on six threads, whatever THREADS says, so that a level
# synthesized again gives the same netlist
SYNTH_THREADS := 6

# Synthesis of one level, with the constraints of its grade
define synthesis_rule
$(BUILD)/$(1)/synth/$(call design_of,$(1)).v: $$(call stamp,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl)
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synth: $(1)"
	@SYNTH_SDC=$(firstword $(SDC_$(1))) gatesyn tools/synth.tcl $(call design_of,$(1)) $(BUILD)/$(1)/synth $(SYNTH_THREADS) $$(RTL_$(1)) \
	    > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth/synth.log; rm -f $$@; exit 1; }
	@grep -E "FLOW-04[0-2]|^synth:" $(BUILD)/$(1)/synth/synth.log
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call synthesis_rule,$(level))))

# Equivalence of the synthesized and of the placed netlist with the RTL
define equivalence_rule
.PHONY: equiv-$(1) equiv-placed-$(1)
equiv-$(1): $(BUILD)/$(1)/synth/$(call design_of,$(1)).v
	@tools/equiv.sh $(call design_of,$(1)) $$< $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/synth $(THREADS) $$(RTL_$(1))

equiv-placed-$(1): $(BUILD)/$(1)/layout/placed.v $(BUILD)/$(1)/synth/$(call design_of,$(1)).v
	@tools/equiv.sh $(call design_of,$(1)) $$< $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/placed $(THREADS) $$(RTL_$(1))

$(BUILD)/$(1)/layout/placed.v: $(BUILD)/$(1)/layout/placed.odb $$(call stamp,tools/write_netlist.tcl)
	@NETLIST_DB=$$< NETLIST_OUT=$$@ $(PNR) -threads $(THREADS) -no_splash -exit tools/write_netlist.tcl \
	    > $(BUILD)/$(1)/layout/write_netlist.log 2>&1 || { cat $(BUILD)/$(1)/layout/write_netlist.log; exit 1; }
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call equivalence_rule,$(level))))

# Simulation command of the project's own checks, with {files} for the file
# list and {top} for the top module: four states, no cell timing
SIM := poppy sim --threads 2 -nospecify --seed 1 -f {files} --top {top}

# Compiler of the top's bench into one binary, with the sign-off bench's
# options, for the repair tests and the throughput runs
BENCH_COMPILE := poppy verilate
