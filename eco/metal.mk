# Metal revisions: a change of function in metal alone on both revisions

METAL_PATCHES := eco/metal/rtl.patch $(wildcard eco/metal/bench.patch)

# Copy the frozen RTL and bench of each grade, and apply the change's
# patches (grade suffix, design description)
define metal_source
METAL_SRC$(1) := $(BUILD)/metal$(1)/src
$$(METAL_SRC$(1))/design.json: $$(call stamp,$(2) $$(RTL_dsr_top) $$(wildcard tb/*) $$(METAL_PATCHES) scripts/patch_copy.py)
	python3 scripts/patch_copy.py --design $(2) --out $$(METAL_SRC$(1)) $$(METAL_PATCHES:%=--patch %)

metal-src$(1): $$(METAL_SRC$(1))/design.json
metal-synth$(1): $$(METAL_SYNTH$(1))

.PHONY: metal-src$(1) metal-synth$(1)
endef
$(eval $(call metal_source,,design.json))
$(eval $(call metal_source,_1200,designs/dsr_top_1200.json))

# Each metal revision: the patch derived on its revision's routed netlist,
# the spares connected on its routed database, the changed nets routed
# again on M1 to M4 with every other wire held, and its views
# (revision, base revision's layout folder, grade suffix, constraints)
define metal_revision
$(LAYOUT_ROOT)/$(1)/layout/patch.tcl: $(call stamp,eco/metal/derive.py scripts/netlist.py) $(METAL_SYNTH$(3)) \
		$(BUILD)/dsr_top$(3)/synth/dsr_top.v $(2)/final.v
	@mkdir -p $$(@D)
	$(PYTHON_EXE) eco/metal/derive.py --base $(BUILD)/dsr_top$(3)/synth/dsr_top.v --patched $(METAL_SYNTH$(3)) \
	    --routed $(2)/final.v --lib-dir $(PLATFORM_DIR)/lib/NLDM --out $(LAYOUT_ROOT)/$(1)/layout/patch.json \
	    > $(LAYOUT_ROOT)/$(1)/layout/derive.log 2>&1 || { tail -20 $(LAYOUT_ROOT)/$(1)/layout/derive.log; exit 1; }
	@grep -E "^derive: .*(registers|proved after|spare gates)" $(LAYOUT_ROOT)/$(1)/layout/derive.log

# Connect the spares and route the changed nets. Where the router leaves
# markers, a branch near one joins its kept net elsewhere, a kept net that a
# new wire ran over is held outside its branch pins too, the clusters of the
# other spares next to them are left out, and the change is connected
# again, up to four tries.
$(LAYOUT_ROOT)/$(1)/layout/final.def: $(call stamp,eco/metal/connect.tcl eco/metal/settings.tcl eco/metal/avoid.py \
		flow/load.tcl flow/metal_route.tcl flow/metal_check.tcl scripts/def_splice.py) \
		$(LAYOUT_ROOT)/$(1)/layout/patch.tcl $(2)/final.odb $(2)/final.def
	rm -f $$@ $(LAYOUT_ROOT)/$(1)/layout/avoid.txt $(LAYOUT_ROOT)/$(1)/layout/branch_avoid.txt $(LAYOUT_ROOT)/$(1)/layout/hold.txt
	touch $(LAYOUT_ROOT)/$(1)/layout/avoid.txt $(LAYOUT_ROOT)/$(1)/layout/branch_avoid.txt $(LAYOUT_ROOT)/$(1)/layout/hold.txt
	for attempt in 1 2 3 4; do \
	    echo "metal: $(1) try $$$$attempt, clusters left out: $$$$(cat $(LAYOUT_ROOT)/$(1)/layout/avoid.txt), joins moved: $$$$(wc -l < $(LAYOUT_ROOT)/$(1)/layout/branch_avoid.txt), kept nets held: $$$$(cat $(LAYOUT_ROOT)/$(1)/layout/hold.txt)"; \
	    rm -rf $(LAYOUT_ROOT)/$(1)/layout/metal_route; \
	    $(call layout_env,dsr_top$(3)) FLOW_SDC=$(4) FLOW_RESULTS=$(LAYOUT_ROOT)/$(1)/layout METAL_PATCH=$(LAYOUT_ROOT)/$(1)/layout/patch.tcl \
	        METAL_BASE_DB=$(2)/final.odb METAL_AVOID=$(LAYOUT_ROOT)/$(1)/layout/avoid.txt $(PNR) -threads $(LAYOUT_THREADS) \
	        -no_splash -log $(LAYOUT_ROOT)/$(1)/layout/connect_$$$$attempt.log -exit eco/metal/connect.tcl || exit 1; \
	    $(call layout_env,dsr_top$(3)) FLOW_SDC=$(4) FLOW_RESULTS=$(LAYOUT_ROOT)/$(1)/layout METAL_DEF_IN=$(LAYOUT_ROOT)/$(1)/layout/patched.def \
	        METAL_NETS=$(LAYOUT_ROOT)/$(1)/layout/nets.txt METAL_DEF_OUT=$$@ METAL_TOP_LAYER=M4 \
	        METAL_DEF_START=$(2)/final.def METAL_BRANCH_AVOID=$(LAYOUT_ROOT)/$(1)/layout/branch_avoid.txt \
	        METAL_HOLD=$(LAYOUT_ROOT)/$(1)/layout/hold.txt PYTHON_EXE=$(PYTHON_EXE) $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
	        -log $(LAYOUT_ROOT)/$(1)/layout/route_$$$$attempt.log -exit flow/metal_route.tcl && break; \
	    $(PYTHON_EXE) eco/metal/avoid.py --def $(LAYOUT_ROOT)/$(1)/layout/patched.def \
	        --used $(LAYOUT_ROOT)/$(1)/layout/used_spares.txt \
	        --report $(LAYOUT_ROOT)/$(1)/layout/metal_route/route_drc.rpt \
	        --report $(LAYOUT_ROOT)/$(1)/layout/metal_route/check_drc.rpt \
	        --branches $(LAYOUT_ROOT)/$(1)/layout/branch_avoid.txt --plan $(LAYOUT_ROOT)/$(1)/layout/metal_route/plan.txt \
	        --holds $(LAYOUT_ROOT)/$(1)/layout/hold.txt >> $(LAYOUT_ROOT)/$(1)/layout/avoid.txt || exit 1; \
	done; test -f $$@

$(LAYOUT_ROOT)/$(1)/layout/final.odb $(LAYOUT_ROOT)/$(1)/layout/final.v &: \
		$(call stamp,eco/metal/finish.tcl eco/metal/timing.tcl flow/corners.tcl) $(LAYOUT_ROOT)/$(1)/layout/final.def
	$(call layout_env,dsr_top$(3)) FLOW_SDC=$(4) FLOW_RESULTS=$(LAYOUT_ROOT)/$(1)/layout $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
	    -log $(LAYOUT_ROOT)/$(1)/layout/finish.log -exit eco/metal/finish.tcl
	$(call layout_env,dsr_top$(3)) FLOW_SDC=$(4) FLOW_RESULTS=$(LAYOUT_ROOT)/$(1)/layout $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
	    -log $(LAYOUT_ROOT)/$(1)/layout/timing.log -exit eco/metal/timing.tcl

$(LAYOUT_ROOT)/$(1)/layout/final.gds: $(LAYOUT_ROOT)/$(1)/layout/final.def $(call layout_blocks_gds,dsr_top$(3))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(LAYOUT_ROOT)/$(1)/layout/final.lyt --reference-dir $(LAYOUT_ROOT)/$(1)/layout \
		--lef-files $(LAYOUT_LEFS) $(call layout_blocks_lef,dsr_top$(3))
	GDS_ALLOW_EMPTY='$(LAYOUT_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dsr_top \
		-rd in_def=$(LAYOUT_ROOT)/$(1)/layout/final.def \
		-rd in_files="$(LAYOUT_CELL_GDS) $(call layout_blocks_gds,dsr_top$(3))" -rd seal_file="" \
		-rd out_file=$$@ -rd tech_file=$(LAYOUT_ROOT)/$(1)/layout/final.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_ROOT)/$(1)/layout/final_gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_ROOT)/$(1)/layout/final_gds.log; rm -f $$@; exit 1; }

# A picture of the change: the changed nets' wires and the spares used
runs/img/$(1)_change.png: $(call stamp,flow/picture.tcl) $(LAYOUT_ROOT)/$(1)/layout/final.def
	@mkdir -p $(LAYOUT_ROOT)/pictures
	$(call layout_env,dsr_top$(3)) FLOW_SDC=$(4) FLOW_PICTURE_DEF=$(LAYOUT_ROOT)/$(1)/layout/final.def \
		FLOW_PICTURE=$(LAYOUT_ROOT)/pictures/$(1)_change.png FLOW_PICTURE_RESOLUTION=0.25 \
		FLOW_PICTURE_NETS=$(LAYOUT_ROOT)/$(1)/layout/nets.txt FLOW_PICTURE_CELLS=$(LAYOUT_ROOT)/$(1)/layout/used_spares.txt \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
	convert $(LAYOUT_ROOT)/pictures/$(1)_change.png -colors 32 $$@

SIGNOFF_INPUTS_$(1) := $(LAYOUT_ROOT)/$(1)/layout/final.def $(LAYOUT_ROOT)/$(1)/layout/final.gds \
	$(LAYOUT_ROOT)/$(1)/layout/final.v views$(3)

$(1): $$(SIGNOFF_INPUTS_$(1))

signoff-$(1): $(METAL_SYNTH$(3)) $$(SIGNOFF_INPUTS_$(1))
	signoff run signoff/$(1).toml $$(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1)

equiv-$(1): $(LAYOUT_ROOT)/$(1)/layout/final.v $(METAL_SYNTH$(3))
	@$$(call metal_equiv,dsr_top,$$<,$(BUILD)/$(1)/equiv,$(3))

.PHONY: $(1) signoff-$(1) equiv-$(1)
endef
$(eval $(call metal_revision,dsr_top_metal,$(call layout_dir,dsr_top),,constraints/dsr_top.sdc))
$(eval $(call metal_revision,dsr_top_eco_metal,$(ECO_LAYOUT),,constraints/dsr_top_eco.sdc))
$(eval $(call metal_revision,dsr_top_metal_1200,$(call layout_dir,dsr_top_1200),_1200,constraints/dsr_top_1200.sdc))
$(eval $(call metal_revision,dsr_top_eco_metal_1200,$(eco_layout_1200),_1200,constraints/dsr_top_eco_1200.sdc))

metal: dsr_top_metal dsr_top_eco_metal
metal_1200: dsr_top_metal_1200 dsr_top_eco_metal_1200
metal-pictures: runs/img/dsr_top_metal_change.png runs/img/dsr_top_eco_metal_change.png \
	runs/img/dsr_top_metal_1200_change.png runs/img/dsr_top_eco_metal_1200_change.png
equiv-metal: equiv-dsr_top_metal equiv-dsr_top_eco_metal
equiv-metal-1200: equiv-dsr_top_metal_1200 equiv-dsr_top_eco_metal_1200

.PHONY: metal metal_1200 equiv-metal equiv-metal-1200 metal-pictures
