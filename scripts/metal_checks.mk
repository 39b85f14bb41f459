# Own checks on the metal revisions of the top

METAL_CHECKS_OUT := $(BUILD)/checks_metal
METAL_CHECK_REVISIONS := dsr_top_metal dsr_top_eco_metal
METAL_CHECK_SYNTH := $(METAL_SYNTH)
METAL_SDC_PREFIX_dsr_top_metal := dsr_top
METAL_SDC_PREFIX_dsr_top_eco_metal := dsr_top_eco
METAL_SDC_PREFIX_dsr_top_metal_1200 := dsr_top_1200
METAL_SDC_PREFIX_dsr_top_eco_metal_1200 := dsr_top_eco_1200
metal_check_netlist = $(BUILD)/$(1)/layout/final.v
METAL_BLOCKS = --block dsr_encoder=$(call checks_stitched,dsr_encoder) --block dsr_lane=$(call checks_stitched,dsr_lane)

METAL_FLAT_RUNS := $(foreach revision,$(METAL_CHECK_REVISIONS),$(FLAT_RUNS:%=flat-$(revision)-%))

.PHONY: checks-metal $(METAL_CHECK_REVISIONS:%=check-scan-%) $(METAL_CHECK_REVISIONS:%=check-scan-capture-%)
.PHONY: $(METAL_CHECK_REVISIONS:%=check-xcheck-%) $(METAL_CHECK_REVISIONS:%=check-flat-%) $(METAL_FLAT_RUNS)

checks-metal: $(foreach revision,$(METAL_CHECK_REVISIONS),check-scan-$(revision) check-scan-capture-$(revision) \
	check-xcheck-$(revision) check-flat-$(revision))

# Shift every chain of the revision with its partitions, then a whole
# pattern against the patched RTL's synthesized netlist
$(METAL_CHECK_REVISIONS:%=check-scan-%): check-scan-%:
	$(CHECKS_PYTHON) scripts/scan_shift.py dsr_top $(call metal_check_netlist,$*) $(METAL_BLOCKS) \
	    --out $(METAL_CHECKS_OUT)/$*/scan

$(METAL_CHECK_REVISIONS:%=check-scan-capture-%): check-scan-capture-%: $(METAL_CHECK_SYNTH)
	$(CHECKS_PYTHON) scripts/scan_capture.py dsr_top $(call metal_check_netlist,$*) $(METAL_CHECK_SYNTH) $(METAL_BLOCKS) \
	    --reference-block dsr_encoder=$(call checks_synthesized,dsr_encoder) \
	    --reference-block dsr_lane=$(call checks_synthesized,dsr_lane) --out $(METAL_CHECKS_OUT)/$*/scan_capture

# No control output unknown after the resets, with the final netlists
$(METAL_CHECK_REVISIONS:%=check-xcheck-%): check-xcheck-%:
	@mkdir -p $(METAL_CHECKS_OUT)/$*
	$(CHECKS_PYTHON) scripts/xcheck.py --out $(METAL_CHECKS_OUT)/$*/xcheck --require-netlists \
	    --netlist dsr_top=$(call metal_check_netlist,$*) --netlist dsr_encoder=$(call checks_stitched,dsr_encoder) \
	    --netlist dsr_lane=$(call checks_stitched,dsr_lane)

# Flat timing of the revision with its partitions, every mode at SS and FF,
# the shift mode with the scan controls free included
$(foreach revision,$(METAL_CHECK_REVISIONS),$(eval check-flat-$(revision): $(FLAT_RUNS:%=flat-$(revision)-%)))

# (revision, run, mode, corner)
define metal_flat_run
flat-$(1)-$(2): $(BUILD)/$(1)/layout/final.v
	@$$(call flat_run,$(3),$(4),$(METAL_CHECKS_OUT)/$(1)/flat/$(2),FLAT_NETLIST_TOP=$(BUILD)/$(1)/layout/final.v \
	    FLAT_SPEF_TOP=$(BUILD)/$(1)/layout/final.spef FLAT_SDC_PREFIX=$(METAL_SDC_PREFIX_$(1)))
endef
$(foreach revision,$(METAL_CHECK_REVISIONS),$(foreach run,$(FLAT_RUNS),$(eval $(call metal_flat_run,$(revision),$(run),$(patsubst %_ss,%,$(patsubst %_ff,%,$(run))),$(lastword $(subst _, ,$(run)))))))

# The layouts of release 1.4, which later revisions must leave as they are:
# every final DEF and netlist of its twelve configurations against the
# checksums in runs/release_1.4_layouts.sha256 (written by sha256sum on the
# build of run 33, whose layouts release 1.4 signed off; its twenty lines
# of release 1.3's layouts equal runs/release_1.3_layouts.sha256)
RELEASE_LAYOUTS := runs/release_1.4_layouts.sha256

.PHONY: check-release-layouts check-release-layouts-fault
check-release-layouts:
	cd $(BUILD) && sha256sum --strict -c $(abspath $(RELEASE_LAYOUTS))
	@echo "check-release-layouts: PASS, $$(wc -l < $(RELEASE_LAYOUTS)) files equal to release 1.4's"

# A list with one checksum changed must fail
check-release-layouts-fault:
	@mkdir -p $(BUILD)/checks_metal
	@awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(RELEASE_LAYOUTS) \
	    > $(BUILD)/checks_metal/release_fault.sha256
	@cmp -s $(RELEASE_LAYOUTS) $(BUILD)/checks_metal/release_fault.sha256 \
	    && { echo "check-release-layouts-fault: FAIL, the faulty list equals the real one"; exit 1; } || true
	@! ( cd $(BUILD) && sha256sum --strict -c $(abspath $(BUILD))/checks_metal/release_fault.sha256 ) \
	    > $(BUILD)/checks_metal/release_fault.log 2>&1 \
	    || { echo "check-release-layouts-fault: FAIL, a changed checksum passed"; exit 1; }
	@grep "FAILED" $(BUILD)/checks_metal/release_fault.log
	@echo "check-release-layouts-fault: PASS, the check fails on a changed checksum"
