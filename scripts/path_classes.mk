# Setup paths of a level by cause, on sign-off's extraction at SS

CLASS_SLACK ?= 0
CLASS_OUT := $(BUILD)/path_classes
CLASS_LEVELS := $(LAYOUT_LEVELS) dsr_top_eco dsr_top_eco_1200

# Sign-off's run, the layout and the timed level of a configuration, unless given
class_signoff = $(or $(CLASS_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
class_db = $(or $(CLASS_DB_$(1)),$(LAYOUT_ROOT)/$(1)/layout/final.odb)
class_level = $(subst _eco,,$(1))
class_sdc = $(shell python3 -c 'import sys, tomllib; \
	modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	print(" ".join(next(m["sdc"] for m in modes if m["name"] == "func")))' signoff/$(1).toml)

.PHONY: $(CLASS_LEVELS:%=path-classes-%)
$(CLASS_LEVELS:%=path-classes-%): SHELL := /bin/bash
$(CLASS_LEVELS:%=path-classes-%): path-classes-%:
	@mkdir -p $(CLASS_OUT)/$*
	@$(call layout_env,$(call class_level,$*)) FLOW_RESULTS=$(CLASS_OUT)/$* CLASS_OUT=$(CLASS_OUT)/$* \
		CLASS_SLACK=$(CLASS_SLACK) CLASS_DB=$(call class_db,$*) CLASS_SDC="$(call class_sdc,$*)" \
		CLASS_SPEF=$(call class_signoff,$*)/parasitics/SS.spef CLASS_SIGNOFF_TABLE=$(call class_signoff,$*)/timing/func/SS/sta.tsv \
		$(PNR) -threads $(THREADS) -no_splash -exit scripts/path_classes.tcl 2>&1 \
		| grep -v "^read \|STA-1140\|STA-1122" | tee $(CLASS_OUT)/$*.log; exit $${PIPESTATUS[0]}
