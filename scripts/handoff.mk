# Hand-off views of both revisions of the top and of their metal revisions,
# and of both revisions of the 1.2 GHz grade

HANDOFF := $(LAYOUT_ROOT)/handoff
HANDOFF_REVISIONS := base eco metal eco_metal base_1200 eco_1200
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= $(LAYOUT_THREADS)

# Layout, constraints of the flow and sign-off configuration of each revision.
# Set HANDOFF_LAYOUT_eco to write the views of a trial layout.
HANDOFF_LAYOUT_base ?= $(call layout_dir,dsr_top)
HANDOFF_LAYOUT_eco ?= $(LAYOUT_ROOT)/dsr_top_eco/layout
HANDOFF_LAYOUT_metal ?= $(LAYOUT_ROOT)/dsr_top_metal/layout
HANDOFF_LAYOUT_eco_metal ?= $(LAYOUT_ROOT)/dsr_top_eco_metal/layout
HANDOFF_LAYOUT_base_1200 ?= $(call layout_dir,dsr_top_1200)
HANDOFF_LAYOUT_eco_1200 ?= $(LAYOUT_ROOT)/dsr_top_eco_1200/layout
HANDOFF_SDC_base := constraints/dsr_top.sdc
HANDOFF_SDC_eco := constraints/dsr_top_eco.sdc
HANDOFF_SDC_metal := constraints/dsr_top.sdc
HANDOFF_SDC_eco_metal := constraints/dsr_top_eco.sdc
HANDOFF_SDC_base_1200 := constraints/dsr_top_1200.sdc
HANDOFF_SDC_eco_1200 := constraints/dsr_top_eco_1200.sdc
HANDOFF_CONFIG_base := signoff/dsr_top.toml
HANDOFF_CONFIG_eco := signoff/dsr_top_eco.toml
HANDOFF_CONFIG_metal := signoff/dsr_top_metal.toml
HANDOFF_CONFIG_eco_metal := signoff/dsr_top_eco_metal.toml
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
# layout folder, output folder, grade suffix
handoff_run = mkdir -p $(HANDOFF)/work && $(call layout_env,dsr_top$(6)) FLOW_RESULTS=$(HANDOFF)/work/$(1)_$(2) \
	FLOW_SDC=$(3) FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS= HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(4)/final.v \
	HANDOFF_SPEF=$(4)/final.spef HANDOFF_PARTITIONS="$(call handoff_partitions,$(6))" HANDOFF_OUT=$(5) HANDOFF_GRADE=$(6) \
	$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/write_handoff.tcl \
	> $(HANDOFF)/work/$(1)_$(2).log 2>&1

# One session for the abstract: run name, database, output folder, grade suffix
handoff_abstract_run = mkdir -p $(HANDOFF)/work && $(call layout_env,dsr_top$(4)) \
	FLOW_RESULTS=$(HANDOFF)/work/$(1)_abstract HANDOFF_DB=$(2) HANDOFF_OUT=$(3) \
	$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/write_handoff_abstract.tcl \
	> $(HANDOFF)/work/$(1)_abstract.log 2>&1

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

$(HANDOFF)/$(1)/dsr_top.lef $(HANDOFF)/$(1)/dsr_top_ss.lib &: $(call handoff_inputs,$(3)) $(2)/final.odb $(2)/final.v \
		$(2)/final.spef $(HANDOFF)/work/$(1)_layout.txt $(filter-out dsr_%,$(call handoff_partitions,$(3)))
	@mkdir -p $$(@D)
	@echo "handoff: $(1) SS model and abstract"
	@$(call handoff_run,$(1),ss,$(HANDOFF_SDC_$(1)),$(2),$$(@D),$(3)) \
		|| { tail -20 $(HANDOFF)/work/$(1)_ss.log; rm -f $(HANDOFF)/$(1)/dsr_top.lef $(HANDOFF)/$(1)/dsr_top_ss.lib; exit 1; }
	@grep "^handoff:\|^worst slack" $(HANDOFF)/work/$(1)_ss.log
	@$(call handoff_abstract_run,$(1),$(2)/final.odb,$$(@D),$(3)) \
		|| { tail -20 $(HANDOFF)/work/$(1)_abstract.log; rm -f $(HANDOFF)/$(1)/dsr_top.lef $(HANDOFF)/$(1)/dsr_top_ss.lib; exit 1; }
	@grep "^handoff:" $(HANDOFF)/work/$(1)_abstract.log

$(foreach corner,tt ff,$(HANDOFF)/$(1)/dsr_top_$(corner).lib): $(HANDOFF)/$(1)/dsr_top_%.lib: $(call handoff_inputs,$(3)) \
		$(2)/final.v $(2)/final.spef $(HANDOFF)/work/$(1)_layout.txt $(filter-out dsr_%,$(call handoff_partitions,$(3)))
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

$(HANDOFF)/$(1)/sdc/modes.txt: $(call stamp,scripts/handoff_sdc.py $(HANDOFF_CONFIG_$(1)) $(call handoff_sdc,$(3)))
	python3 scripts/handoff_sdc.py $(HANDOFF_CONFIG_$(1)) $(HANDOFF)/$(1)/sdc

HANDOFF_FILES_$(1) := dsr_top.gds dsr_top.v dsr_top.lef $(foreach corner,$(HANDOFF_CORNERS),dsr_top_$(corner).lib \
	dsr_top_$(corner).spef) $(foreach block,$(LAYOUT_PARTITIONS),partitions/$(block).v partitions/$(block).spef) \
	sdc/modes.txt dsr_top_spares.csv $(LAYOUT_PARTITIONS:%=partitions/%_spares.csv)

# List every file with its checksum, the constraints too
$(HANDOFF)/$(1)/SHA256SUMS: $$(addprefix $(HANDOFF)/$(1)/,$$(HANDOFF_FILES_$(1)))
	cd $(HANDOFF)/$(1) && sha256sum $$(HANDOFF_FILES_$(1)) $$$$(ls sdc/*.sdc) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(1) from $(2) in $(HANDOFF)/$(1)"
	@cd $(HANDOFF)/$(1) && ls -l $$(HANDOFF_FILES_$(1)) sdc/*.sdc

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS

.PHONY: handoff-$(1)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_LAYOUT_$(revision)),$(call grade_of,$(revision)))))

handoff: $(HANDOFF_REVISIONS:%=handoff-%)

# Show that the checks fail on constraints that source an unknown file and
# on a top whose M7 metal lies in a reserved stripe
HANDOFF_FAULT := $(HANDOFF)/fault

handoff-fault: $(call stamp,scripts/handoff_fault.tcl) $(HANDOFF_INPUTS) $(HANDOFF_LAYOUT_base)/final.odb
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/constraints $(HANDOFF_FAULT)/out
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
	@! { $(call handoff_abstract_run,fault,$(HANDOFF_FAULT)/final_fault.odb,$(HANDOFF_FAULT)/out); }
	grep "in a reserved stripe" $(HANDOFF)/work/fault_abstract.log
	@echo "handoff-fault: PASS, both checks fail on their bad input"

.PHONY: handoff handoff-fault
