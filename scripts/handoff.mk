# Hand-off views of both revisions of the top in both speed grades

HANDOFF := $(LAYOUT_ROOT)/handoff
HANDOFF_REVISIONS := base eco base_1200 eco_1200
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= $(LAYOUT_THREADS)

# Layout, constraints of the flow and sign-off configuration of each revision.
# Set HANDOFF_LAYOUT_eco to write the views of a trial layout.
HANDOFF_LAYOUT_base ?= $(call layout_dir,dsr_top)
HANDOFF_LAYOUT_eco ?= $(LAYOUT_ROOT)/dsr_top_eco/layout
HANDOFF_LAYOUT_base_1200 ?= $(call layout_dir,dsr_top_1200)
HANDOFF_LAYOUT_eco_1200 ?= $(LAYOUT_ROOT)/dsr_top_eco_1200/layout
HANDOFF_SDC_base := constraints/dsr_top.sdc
HANDOFF_SDC_eco := constraints/dsr_top_eco.sdc
HANDOFF_SDC_base_1200 := constraints/dsr_top_1200.sdc
HANDOFF_SDC_eco_1200 := constraints/dsr_top_eco_1200.sdc
HANDOFF_CONFIG_base := signoff/dsr_top.toml
HANDOFF_CONFIG_eco := signoff/dsr_top_eco.toml
HANDOFF_CONFIG_base_1200 := signoff/dsr_top_1200.toml
HANDOFF_CONFIG_eco_1200 := signoff/dsr_top_eco_1200.toml

# Constraints and settings of one grade's views: grade suffix, empty at
# 1.125 GHz. The 1.125 GHz views depend on none of the faster grade's files.
handoff_sdc = $(if $(1),$(wildcard constraints/dsr_top*.sdc) constraints/grade$(1).sdc,\
	$(filter-out $(wildcard constraints/*_1200*.sdc),$(wildcard constraints/dsr_top*.sdc)))
handoff_inputs = $(call stamp,scripts/write_handoff.tcl scripts/write_handoff_abstract.tcl flow/load.tcl \
	$(call layout_settings,dsr_top$(1)) $(call handoff_sdc,$(1)) $(LAYOUT_TOOL_SETUP) $(LAYOUT_TOOL_SETUP_dsr_top))
HANDOFF_INPUTS := $(call handoff_inputs,)

# Netlist and extraction of each partition of a grade, in which the top's
# model is timed
handoff_partitions = $(foreach block,$(LAYOUT_PARTITIONS),$(block) $(call layout_dir,$(block)$(1))/final.v \
	$(call layout_dir,$(block)$(1))/final.spef)

# Partition abstracts of the same grade, for the spare list of the top
handoff_block_lefs = $(if $(1),$(call top_block_lefs,dsr_top$(1)),$(TOP_BLOCK_LEFS))

# One session of the router for the timing model at one corner, on the
# top and its partitions' own netlists: run name, corner, constraints,
# layout folder, output folder, grade suffix, further environment. The
# partitions' views of the grade are only checked for the corner.
handoff_run = mkdir -p $(HANDOFF)/work && $(call layout_env,dsr_top$(6)) FLOW_RESULTS=$(HANDOFF)/work/$(1)_$(2) \
	FLOW_SDC=$(3) FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS= HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(4)/final.v \
	HANDOFF_SPEF=$(4)/final.spef HANDOFF_PARTITIONS="$(call handoff_partitions,$(6))" HANDOFF_OUT=$(5) HANDOFF_GRADE=$(6) \
	HANDOFF_BLOCK_VIEWS="$(call top_block_libs,dsr_top$(6))" $(7) \
	$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/write_handoff.tcl \
	> $(HANDOFF)/work/$(1)_$(2).log 2>&1

# One session for the abstract, which it writes raw with the reserved
# stripes into the work folder: run name, database, grade suffix
handoff_abstract_run = mkdir -p $(HANDOFF)/work && $(call layout_env,dsr_top$(3)) \
	FLOW_RESULTS=$(HANDOFF)/work/$(1)_abstract HANDOFF_DB=$(2) \
	HANDOFF_ABSTRACT=$(HANDOFF)/work/$(1)_abstract.lef HANDOFF_STRIPES=$(HANDOFF)/work/$(1)_stripes.txt \
	$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/write_handoff_abstract.tcl \
	> $(HANDOFF)/work/$(1)_abstract.log 2>&1

# The kit's register views without the condition on the clock gates' clock
# arcs, as sign-off reads them. OpenSTA disables those arcs while test_mode
# holds the gates' test enable at 1, which leaves every gated register
# without a clock in the shift mode.
HANDOFF_KIT := $(HANDOFF)/kit
STA ?= sta
handoff_tag = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))
handoff_kit_lib = $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_2*.lib*)))

$(HANDOFF_KIT)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib $(call stamp,scripts/gate_views.py)
	python3 scripts/gate_views.py $< $@

# Timing views of one corner: the kit's cells, the partitions' own views
# and the SRAMs. Corner, grade suffix.
handoff_timing_views = $(strip $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(if $(filter SEQ,$(family)),$(HANDOFF_KIT)/$(notdir $(call handoff_kit_lib,SEQ,$(vt),$(call handoff_tag,$(1)))),\
	$(call handoff_kit_lib,$(family),$(vt),$(call handoff_tag,$(1)))))) \
	$(call top_block_libs,dsr_top$(2),$(1)) \
	$(foreach sram,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib))

# Sign-off's runs, one folder a configuration as its --out
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_PORTS_JOBS ?= 2
handoff_signoff = $(HANDOFF_SIGNOFF)/$(basename $(notdir $(HANDOFF_CONFIG_$(1))))

# Port check of one hand-off folder: revision, folder, output folder, grade
# suffix, further options. It links the folder's netlist from Liberty alone
# in OpenSTA, the timer that sign-off runs. The router's timer counts an
# output's required time from the reference register's early clock
# arrival, where sign-off counts from the late one.
handoff_ports_run = python3 scripts/handoff_ports.py $(HANDOFF_CONFIG_$(1)) $(2) $(call handoff_signoff,$(1)) $(3) \
	--timer "$(STA) -no_splash -threads 2 -exit" --jobs $(HANDOFF_PORTS_JOBS) \
	--libs ss "$(call handoff_timing_views,ss,$(4))" --libs ff "$(call handoff_timing_views,ff,$(4))" $(5)

# The main mode of a sign-off configuration, its first, and its files
handoff_main_mode = $(shell python3 -c 'import sys, tomllib; \
	print(tomllib.load(open(sys.argv[1], "rb"))["mode"][0]["name"])' $(1))
handoff_main_sdc = $(shell python3 -c 'import sys, tomllib; \
	print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["mode"][0]["sdc"]))' $(1))

# Register that the port budgets count from, at one corner, measured in the
# timer that sign-off runs: revision, layout, grade suffix, corner. The
# router's own timer puts the clock arrivals up to 0.09 ps elsewhere, and
# took other registers at three of the base revision's six clock and corner
# pairs.
define handoff_reference
$(HANDOFF)/work/$(1)_reference_$(4).txt: $(call stamp,scripts/handoff_reference.tcl flow/load.tcl $(HANDOFF_CONFIG_$(1))) \
		$(call stamp,$(call layout_settings,dsr_top$(3)) $(call handoff_sdc,$(3))) \
		$(2)/final.def $(2)/final.spef $(HANDOFF)/work/$(1)_layout.txt \
		$(call handoff_timing_views,$(4),$(3))
	@echo "handoff: $(1) port budget reference at $(4)"
	@$(call layout_env,dsr_top$(3)) FLOW_RESULTS=$(HANDOFF)/work HANDOFF_CORNER=$(4) \
		HANDOFF_MODE=$$(call handoff_main_mode,$(HANDOFF_CONFIG_$(1))) \
		HANDOFF_MODE_SDC="$$(call handoff_main_sdc,$(HANDOFF_CONFIG_$(1)))" \
		HANDOFF_LIBS="$(call handoff_timing_views,$(4),$(3))" HANDOFF_DEF=$(2)/final.def HANDOFF_SPEF=$(2)/final.spef \
		HANDOFF_REFERENCE=$$@ $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_reference.tcl \
		> $(HANDOFF)/work/$(1)_reference_$(4).log 2>&1 || { tail -20 $(HANDOFF)/work/$(1)_reference_$(4).log; exit 1; }
	@grep "^reference" $(HANDOFF)/work/$(1)_reference_$(4).log
endef

# The flow writes each level's extraction beside its final database
define handoff_extraction
$(1)/final.spef: $(1)/final.odb ;
endef
$(foreach layout,$(sort $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_LAYOUT_$(revision))) \
	$(foreach block,$(LAYOUT_PARTITIONS),$(call layout_dir,$(block)) $(call layout_dir,$(block)_1200))),\
	$(eval $(call handoff_extraction,$(layout))))

# Views of one revision: revision, layout, grade suffix. A note of the
# layout folder changes when another layout is named, so that its views are
# written anew.
define handoff_revision
$(HANDOFF)/work/$(1)_layout.txt: FORCE
	@mkdir -p $$(@D)
	@echo "$(2)" > $$@.new && { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }

$(HANDOFF)/$(1)/dsr_top.gds: $(2)/final.gds $(HANDOFF)/work/$(1)_layout.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/dsr_top.v: $(2)/final.v $(HANDOFF)/work/$(1)_layout.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dsr_top_$(corner).spef): $(HANDOFF)/$(1)/dsr_top_%.spef: $(2)/final.spef \
		$(HANDOFF)/work/$(1)_layout.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/work/$(1)_abstract.lef $(HANDOFF)/work/$(1)_stripes.txt &: $(call handoff_inputs,$(3)) $(2)/final.odb \
		$(HANDOFF)/work/$(1)_layout.txt
	@echo "handoff: $(1) abstract"
	@$(call handoff_abstract_run,$(1),$(2)/final.odb,$(3)) \
		|| { tail -20 $(HANDOFF)/work/$(1)_abstract.log; rm -f $(HANDOFF)/work/$(1)_abstract.lef \
		$(HANDOFF)/work/$(1)_stripes.txt; exit 1; }
	@grep "^handoff:" $(HANDOFF)/work/$(1)_abstract.log

$(HANDOFF)/$(1)/dsr_top.lef: $(HANDOFF)/work/$(1)_abstract.lef $(HANDOFF)/work/$(1)_stripes.txt \
		$(call stamp,scripts/open_stripes.tcl)
	tclsh scripts/open_stripes.tcl $(HANDOFF)/work/$(1)_abstract.lef $(HANDOFF)/work/$(1)_stripes.txt $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dsr_top_$(corner).lib): $(HANDOFF)/$(1)/dsr_top_%.lib: \
		$(call handoff_inputs,$(3)) $(2)/final.v $(2)/final.spef $(HANDOFF)/work/$(1)_layout.txt \
		$(filter-out dsr_%,$(call handoff_partitions,$(3))) $(call top_block_libs,dsr_top$(3),%)
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $$* model"
	@$(call handoff_run,$(1),$$*,$(HANDOFF_SDC_$(1)),$(2),$$(@D),$(3)) \
		|| { tail -20 $(HANDOFF)/work/$(1)_$$*.log; rm -f $$@; exit 1; }
	@grep "^handoff:\|^worst slack" $(HANDOFF)/work/$(1)_$$*.log

$(foreach block,$(LAYOUT_PARTITIONS),$(HANDOFF)/$(1)/partitions/$(block).v): $(HANDOFF)/$(1)/partitions/%.v: \
		$(LAYOUT_ROOT)/%$(3)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach block,$(LAYOUT_PARTITIONS),$(HANDOFF)/$(1)/partitions/$(block).spef): $(HANDOFF)/$(1)/partitions/%.spef: \
		$(LAYOUT_ROOT)/%$(3)/layout/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Spare cells of the top and of each partition, from the final DEFs
$(HANDOFF)/$(1)/dsr_top_spares.csv: $(2)/final.def $(HANDOFF)/work/$(1)_layout.txt $(call stamp,scripts/check_spares.py) \
		$(call handoff_block_lefs,$(3))
	@mkdir -p $$(@D)
	python3 scripts/check_spares.py dsr_top $$< --list-only --list $$@ \
		$(addprefix --lef ,$(LAYOUT_LEFS) $(call handoff_block_lefs,$(3)))

$(foreach block,$(LAYOUT_PARTITIONS),$(HANDOFF)/$(1)/partitions/$(block)_spares.csv): \
		$(HANDOFF)/$(1)/partitions/%_spares.csv: $(LAYOUT_ROOT)/%$(3)/layout/final.def $(call stamp,scripts/check_spares.py)
	@mkdir -p $$(@D)
	python3 scripts/check_spares.py $$* $$< --list-only --list $$@ $(addprefix --lef ,$(LAYOUT_LEFS))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_reference,$(1),$(2),$(3),$(corner))))

$(HANDOFF)/$(1)/sdc/modes.txt: $(call stamp,scripts/handoff_sdc.py $(HANDOFF_CONFIG_$(1)) $(call handoff_sdc,$(3))) \
		$(HANDOFF_CORNERS:%=$(HANDOFF)/work/$(1)_reference_%.txt)
	python3 scripts/handoff_sdc.py $(HANDOFF_CONFIG_$(1)) $(HANDOFF)/$(1)/sdc \
		$(foreach corner,$(HANDOFF_CORNERS),--reference $(corner) $(HANDOFF)/work/$(1)_reference_$(corner).txt)

# Check that every model and the abstract have the netlist's ports
$(HANDOFF)/work/$(1)_views.txt: $(call stamp,scripts/handoff_views.py) $(HANDOFF)/$(1)/dsr_top.v $(HANDOFF)/$(1)/dsr_top.lef \
		$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/dsr_top_%.lib)
	python3 scripts/handoff_views.py $(HANDOFF)/$(1)/dsr_top.v $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/dsr_top_%.lib) \
		$(HANDOFF)/$(1)/dsr_top.lef --record $$@

HANDOFF_FILES_$(1) := dsr_top.gds dsr_top.v dsr_top.lef $(foreach corner,$(HANDOFF_CORNERS),dsr_top_$(corner).lib \
	dsr_top_$(corner).spef) $(foreach block,$(LAYOUT_PARTITIONS),partitions/$(block).v partitions/$(block).spef) \
	sdc/modes.txt dsr_top_spares.csv $(LAYOUT_PARTITIONS:%=partitions/%_spares.csv)

# List every file with its checksum, the constraints too
$(HANDOFF)/$(1)/SHA256SUMS: $$(addprefix $(HANDOFF)/$(1)/,$$(HANDOFF_FILES_$(1))) $(HANDOFF)/work/$(1)_views.txt
	cd $(HANDOFF)/$(1) && sha256sum $$(HANDOFF_FILES_$(1)) $$$$(ls sdc/*.sdc) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(1) from $(2) in $(HANDOFF)/$(1)"
	@cd $(HANDOFF)/$(1) && ls -l $$(HANDOFF_FILES_$(1)) sdc/*.sdc

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS

# Time the hand-off constraints from the hand-off folder alone and compare
# the port groups' slacks with sign-off's run of the same configuration
handoff-ports-$(1): $(HANDOFF)/$(1)/SHA256SUMS $(call stamp,scripts/handoff_ports.py scripts/handoff_ports.tcl) \
		$(call handoff_timing_views,ss,$(3)) $(call handoff_timing_views,ff,$(3))
	@$(call handoff_ports_run,$(1),$(HANDOFF)/$(1),$(HANDOFF)/ports/$(1),$(3))

.PHONY: handoff-$(1) handoff-ports-$(1)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_LAYOUT_$(revision)),$(call grade_of,$(revision)))))

handoff: $(HANDOFF_REVISIONS:%=handoff-%)

handoff-ports: $(HANDOFF_REVISIONS:%=handoff-ports-%)

# Show that each check fails on its bad input: constraints that source an
# unknown file, a top whose M7 metal lies in a reserved stripe, a timing
# model without a signal port, an abstract that closes M7 twice, a
# partition without its typical view, and for the port check constraints
# that count from another register or that source the sign-off helper,
# plainly or through a path built at run time
HANDOFF_FAULT := $(HANDOFF)/fault
HANDOFF_FAULT_VIEWS = HANDOFF_BLOCK_VIEWS="$(addprefix $(HANDOFF_FAULT)/partitions/,$(notdir $(TOP_BLOCK_LIBS)))"

handoff-fault: $(call stamp,scripts/handoff_fault.tcl scripts/handoff_fault.py) $(HANDOFF_INPUTS) \
		$(HANDOFF_LAYOUT_base)/final.odb $(HANDOFF_LAYOUT_base)/final.spef $(HANDOFF)/base/SHA256SUMS \
		$(call stamp,scripts/handoff_ports.py scripts/handoff_ports.tcl) $(call handoff_timing_views,ss,)
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/constraints $(HANDOFF_FAULT)/out $(HANDOFF_FAULT)/partitions
	@cp constraints/dsr_top.sdc $(HANDOFF_FAULT)/constraints/
	@echo "source /tmp/extra.sdc" >> $(HANDOFF_FAULT)/constraints/dsr_top.sdc
	@printf '[[mode]]\nname = "func"\nsdc = ["$(HANDOFF_FAULT)/constraints/dsr_top.sdc"]\n' > $(HANDOFF_FAULT)/fault.toml
	@echo "handoff-fault: constraints that source /tmp/extra.sdc"
	@! python3 scripts/handoff_sdc.py $(HANDOFF_FAULT)/fault.toml $(HANDOFF_FAULT)/sdc > $(HANDOFF_FAULT)/sdc.log 2>&1
	grep "neither a sibling nor the sign-off helper" $(HANDOFF_FAULT)/sdc.log

	@echo "handoff-fault: a top with an M7 strap in a reserved stripe"
	@HANDOFF_DB=$(HANDOFF_LAYOUT_base)/final.odb HANDOFF_FAULT_DB=$(HANDOFF_FAULT)/final_fault.odb \
		$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_fault.tcl > $(HANDOFF_FAULT)/fault_db.log 2>&1 \
		|| { tail -20 $(HANDOFF_FAULT)/fault_db.log; exit 1; }
	@! { $(call handoff_abstract_run,fault,$(HANDOFF_FAULT)/final_fault.odb,); }
	grep "in a reserved stripe" $(HANDOFF)/work/fault_abstract.log

	@echo "handoff-fault: an SS model without the port scan_en"
	@python3 scripts/handoff_fault.py drop-pin $(HANDOFF)/base/dsr_top_ss.lib scan_en $(HANDOFF_FAULT)/dsr_top_ss.lib
	@! python3 scripts/handoff_views.py $(HANDOFF)/base/dsr_top.v $(HANDOFF_FAULT)/dsr_top_ss.lib \
		> $(HANDOFF_FAULT)/views.log 2>&1
	grep "lacks 1 signal ports of the netlist, first scan_en" $(HANDOFF_FAULT)/views.log

	@echo "handoff-fault: an abstract that closes M7 twice"
	@python3 scripts/handoff_fault.py double-m7 $(HANDOFF)/work/base_abstract.lef $(HANDOFF_FAULT)/abstract.lef
	@! tclsh scripts/open_stripes.tcl $(HANDOFF_FAULT)/abstract.lef $(HANDOFF)/work/base_stripes.txt \
		$(HANDOFF_FAULT)/dsr_top.lef > $(HANDOFF_FAULT)/stripes.log 2>&1
	grep "found 2 closed M7 layers in the abstract, where one was expected" $(HANDOFF_FAULT)/stripes.log

	@echo "handoff-fault: a lane partition without its TT view"
	@ln -s $(abspath $(TOP_BLOCK_LIBS)) $(HANDOFF_FAULT)/partitions/
	@ln -s $(abspath $(call top_block_libs,dsr_top,tt)) $(HANDOFF_FAULT)/partitions/
	@rm $(HANDOFF_FAULT)/partitions/dsr_lane_tt.lib
	@! { $(call handoff_run,fault,tt,$(HANDOFF_SDC_base),$(HANDOFF_LAYOUT_base),$(HANDOFF_FAULT)/out,,$(HANDOFF_FAULT_VIEWS)); }
	grep "no tt view of dsr_lane_ss.lib" $(HANDOFF)/work/fault_tt.log

	@echo "handoff-fault: port check of constraints whose core budgets at SS count from another register"
	@mkdir -p $(HANDOFF_FAULT)/moved && ln -s $(abspath $(addprefix $(HANDOFF)/base/,dsr_top.v dsr_top_ss.spef dsr_top_ff.spef)) \
		$(HANDOFF_FAULT)/moved/
	@python3 scripts/handoff_fault.py move-reference $(HANDOFF)/base/sdc $(HANDOFF)/work/base_reference_ss.txt ss core_clk \
		$(HANDOFF_FAULT)/moved/sdc
	@! $(call handoff_ports_run,base,$(HANDOFF_FAULT)/moved,$(HANDOFF_FAULT)/moved_ports,,--modes func --checks setup) \
		> $(HANDOFF_FAULT)/moved.log 2>&1
	grep "over the limit" $(HANDOFF_FAULT)/moved.log

	@echo "handoff-fault: port check of constraints that source the sign-off helper"
	@mkdir -p $(HANDOFF_FAULT)/helper && ln -s $(abspath $(addprefix $(HANDOFF)/base/,dsr_top.v dsr_top_ss.spef dsr_top_ff.spef)) \
		$(HANDOFF_FAULT)/helper/
	@cp -r $(HANDOFF)/base/sdc $(HANDOFF_FAULT)/helper/sdc
	@echo "source /opt/signoff/sdc.tcl" >> $(HANDOFF_FAULT)/helper/sdc/dsr_top_func.sdc
	@! $(call handoff_ports_run,base,$(HANDOFF_FAULT)/helper,$(HANDOFF_FAULT)/helper_ports,,--modes func --checks setup) \
		> $(HANDOFF_FAULT)/helper.log 2>&1
	grep "names the sign-off helper" $(HANDOFF_FAULT)/helper.log

	@echo "handoff-fault: port check of constraints that source the sign-off helper through a built path"
	@mkdir -p $(HANDOFF_FAULT)/built && ln -s $(abspath $(addprefix $(HANDOFF)/base/,dsr_top.v dsr_top_ss.spef dsr_top_ff.spef)) \
		$(HANDOFF_FAULT)/built/
	@cp -r $(HANDOFF)/base/sdc $(HANDOFF_FAULT)/built/sdc
	@echo "eval [list source [file join /opt signoff sdc.tcl]]" >> $(HANDOFF_FAULT)/built/sdc/dsr_top_func.sdc
	@! $(call handoff_ports_run,base,$(HANDOFF_FAULT)/built,$(HANDOFF_FAULT)/built_ports,,--modes func --checks setup) \
		> $(HANDOFF_FAULT)/built.log 2>&1
	grep "the constraints source /opt/signoff/sdc.tcl" $(HANDOFF_FAULT)/built.log
	@echo "handoff-fault: PASS, every check fails on its bad input"

.PHONY: handoff handoff-ports handoff-fault
