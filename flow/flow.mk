# Layout: floorplan, power grid, scan and placement

LAYOUT_LEVELS := $(LEVELS) $(GRADE_LEVELS)
LAYOUT_PARTITIONS := dsr_lane dsr_encoder
LAYOUT_ROOT ?= $(or $(BUILD),build)
# Every layout stage runs on six threads, whatever THREADS says, so that a
# stage built again gives the same database
LAYOUT_THREADS := 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

# A level of the 1.2 GHz grade is its design with the grade's own
# constraints and the settings that differ, in a folder of its own
layout_dir = $(LAYOUT_ROOT)/$(1)/layout
layout_netlist = $(or $($(1)_NETLIST),$(LAYOUT_ROOT)/$(1)/synth/$(call design_of,$(1)).v)
layout_settings = flow/settings/$(call design_of,$(1)).tcl $(if $(call grade_of,$(1)),flow/settings/$(1).tcl)
layout_inputs = $(call layout_netlist,$(1)) $(call stamp,$(SDC_$(1)) $(wildcard constraints/$(1)_flow.sdc \
	constraints/$(call design_of,$(1))_flow.sdc) flow/load.tcl flow/extract_routed.tcl $(call layout_settings,$(1)) \
	$(LAYOUT_TOOL_SETUP) $(LAYOUT_TOOL_SETUP_$(call design_of,$(1))))

# Read the partitions of the same grade at the top
top_block_lefs = $(foreach block,$(LAYOUT_PARTITIONS),$(call layout_dir,$(block)$(call grade_of,$(1)))/$(block).lef)
top_block_libs = $(foreach block,$(LAYOUT_PARTITIONS),$(call layout_dir,$(block)$(call grade_of,$(1)))/$(block)_$(or $(2),ss).lib)
top_block_gds = $(foreach block,$(LAYOUT_PARTITIONS),$(call layout_dir,$(block)$(call grade_of,$(1)))/final.gds)
TOP_BLOCK_LEFS ?= $(call top_block_lefs,dsr_top)
TOP_BLOCK_LIBS ?= $(call top_block_libs,dsr_top)
is_top = $(filter dsr_top,$(call design_of,$(1)))
layout_blocks = $(if $(call is_top,$(1)),$(call top_block_lefs,$(1)) $(call top_block_libs,$(1)))
layout_blocks_lef = $(if $(call is_top,$(1)),$(call top_block_lefs,$(1)))
layout_blocks_gds = $(if $(call is_top,$(1)),$(call top_block_gds,$(1)))

# Stream the cells as instances with the platform's layer map. The SRAMs
# have no layout and stay empty cells.
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(sram).lef)
LAYOUT_CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LAYOUT_GDS_ALLOW_EMPTY = fakeram.*
PYTHON_EXE ?= python3

layout_env = FLOW_LEVEL=$(call design_of,$(1)) FLOW_RESULTS=$(call layout_dir,$(1)) \
	FLOW_NETLIST=$(call layout_netlist,$(1)) FLOW_SDC=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_GRADE_SETTINGS="$(if $(call grade_of,$(1)),flow/settings/$(1).tcl)" \
	FLOW_BLOCK_LEFS="$(if $(call is_top,$(1)),$(if $(call grade_of,$(1)),$(call top_block_lefs,$(1)),$(TOP_BLOCK_LEFS)))" \
	FLOW_BLOCK_LIBS="$(if $(call is_top,$(1)),$(if $(call grade_of,$(1)),$(call top_block_libs,$(1)),$(TOP_BLOCK_LIBS)))" \
	FLOW_TOOL_SETUP="$(strip $(LAYOUT_TOOL_SETUP) $(LAYOUT_TOOL_SETUP_$(call design_of,$(1))))" FLOW_OPENROAD=$(OPENROAD)

layout_run = $(call layout_env,$(1)) $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
	-log $(call layout_dir,$(1))/$(2).log -exit $(3)

# Make one database a stage from the one before; a failed check leaves no report
define layout_stages
$(call layout_dir,$(1))/floorplan.odb: $(call stamp,flow/floorplan.tcl) $(call layout_inputs,$(1)) $(call layout_blocks,$(1))
	@mkdir -p $$(@D)
	$(call layout_run,$(1),floorplan,flow/floorplan.tcl)

$(call layout_dir,$(1))/pdn.odb: $(call stamp,flow/pdn.tcl) $(call layout_dir,$(1))/floorplan.odb
	$(call layout_run,$(1),pdn,flow/pdn.tcl)

$(call layout_dir,$(1))/scan_swap.odb: $(call stamp,flow/scan_swap.tcl) $(call layout_dir,$(1))/pdn.odb
	$(call layout_run,$(1),scan_swap,flow/scan_swap.tcl)

$(call layout_dir,$(1))/global_place.odb: $(call stamp,flow/global_place.tcl) $(call layout_dir,$(1))/scan_swap.odb
	$(call layout_run,$(1),global_place,flow/global_place.tcl)

$(call layout_dir,$(1))/scan_stitch.odb: $(call stamp,flow/scan_stitch.tcl) $(call layout_dir,$(1))/global_place.odb
	$(call layout_run,$(1),scan_stitch,flow/scan_stitch.tcl)

$(call layout_dir,$(1))/spares.odb: $(call stamp,flow/spares.tcl) $(call layout_dir,$(1))/scan_stitch.odb
	$(call layout_run,$(1),spares,flow/spares.tcl)

$(call layout_dir,$(1))/placed.odb: $(call stamp,flow/place.tcl) $(call layout_dir,$(1))/spares.odb
	$(call layout_run,$(1),place,flow/place.tcl)

$(call layout_dir,$(1))/placed_report.txt: $(call stamp,flow/report_place.tcl) $(call layout_dir,$(1))/placed.odb
	$(call layout_run,$(1),report_place,flow/report_place.tcl)

$(call layout_dir,$(1))/placed.png: $(call stamp,flow/picture.tcl) $(call layout_dir,$(1))/placed.odb
	$(call layout_env,$(1)) FLOW_PICTURE_DEF=$(call layout_dir,$(1))/placed.def \
		FLOW_PICTURE=$$@ FLOW_PICTURE_RESOLUTION=$(if $(call is_top,$(1)),0.25,0.1) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl

$(call layout_dir,$(1))/check_placed.txt: $(call stamp,scripts/check_floorplan.tcl) $(call layout_dir,$(1))/placed.odb
	$(call layout_env,$(1)) CHECK_DB=placed $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
		-log $(call layout_dir,$(1))/check_placed.log -exit scripts/check_floorplan.tcl || { rm -f $$@; exit 1; }

$(call layout_dir,$(1))/cts.odb: $(call stamp,flow/cts.tcl flow/scan_order.tcl) $(call stamp,flow/corners.tcl $(call layout_settings,$(1))) $(call layout_dir,$(1))/placed.odb
	$(call layout_run,$(1),cts,flow/cts.tcl)

$(call layout_dir,$(1))/routed.odb: $(call stamp,flow/route.tcl) $(call stamp,flow/corners.tcl) $(call layout_dir,$(1))/cts.odb
	$(call layout_run,$(1),route,flow/route.tcl)

$(call layout_dir,$(1))/eco.odb: $(call stamp,flow/eco.tcl) $(call stamp,flow/corners.tcl) $(call layout_dir,$(1))/routed.odb
	$(call layout_run,$(1),eco,flow/eco.tcl)

$(call layout_dir,$(1))/final.odb $(call layout_dir,$(1))/final.def $(call layout_dir,$(1))/final.v &: \
		$(call stamp,flow/finish.tcl) $(call stamp,flow/corners.tcl) $(call layout_dir,$(1))/eco.odb
	$(call layout_run,$(1),finish,flow/finish.tcl)

$(call layout_dir,$(1))/final.gds: $(call layout_dir,$(1))/final.def $(call layout_blocks_gds,$(1))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(call layout_dir,$(1))/final.lyt --reference-dir $(call layout_dir,$(1)) \
		--lef-files $(LAYOUT_LEFS) $(call layout_blocks_lef,$(1))
	GDS_ALLOW_EMPTY='$(LAYOUT_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(call design_of,$(1)) \
		-rd in_def=$(call layout_dir,$(1))/final.def \
		-rd in_files="$(LAYOUT_CELL_GDS) $(call layout_blocks_gds,$(1))" -rd seal_file="" \
		-rd out_file=$$@ -rd tech_file=$(call layout_dir,$(1))/final.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(call layout_dir,$(1))/final_gds.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/final_gds.log; rm -f $$@; exit 1; }

$(call layout_dir,$(1))/final.png: $(call stamp,flow/picture.tcl) $(call layout_dir,$(1))/final.def
	$(call layout_env,$(1)) FLOW_PICTURE_DEF=$(call layout_dir,$(1))/final.def \
		FLOW_PICTURE=$$@ FLOW_PICTURE_RESOLUTION=$(if $(call is_top,$(1)),0.25,0.1) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl

SIGNOFF_INPUTS_$(1) := $(call layout_dir,$(1))/final.def $(call layout_dir,$(1))/final.gds

floorplan-$(1): $(call layout_dir,$(1))/scan_swap.odb

place-$(1): $(call layout_dir,$(1))/placed_report.txt $(call layout_dir,$(1))/placed.png \
	$(call layout_dir,$(1))/check_placed.txt

check-floorplan-$(1): $(call layout_dir,$(1))/check_placed.txt

cts-$(1): $(call layout_dir,$(1))/cts.odb

route-$(1): $(call layout_dir,$(1))/routed.odb

eco-$(1): $(call layout_dir,$(1))/eco.odb

final-$(1): $(call layout_dir,$(1))/final.gds $(call layout_dir,$(1))/final.png

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stages,$(level))))

# Write each partition's views for the top from its final database, one
# corner a session
define layout_views
$(call layout_dir,$(1))/$(2).lef $(call layout_dir,$(1))/$(2)_ss.lib &: $(call stamp,flow/write_views.tcl) $(call layout_dir,$(1))/final.odb
	FLOW_CORNER=ss $(call layout_run,$(1),write_views_ss,flow/write_views.tcl)

$(call layout_dir,$(1))/$(2)_tt.lib: $(call stamp,flow/write_views.tcl) $(call layout_dir,$(1))/final.odb
	FLOW_CORNER=tt $(call layout_run,$(1),write_views_tt,flow/write_views.tcl)

$(call layout_dir,$(1))/$(2)_ff.lib: $(call stamp,flow/write_views.tcl) $(call layout_dir,$(1))/final.odb
	FLOW_CORNER=ff $(call layout_run,$(1),write_views_ff,flow/write_views.tcl)

views-$(1): $(call layout_dir,$(1))/$(2).lef $(foreach corner,ss tt ff,$(call layout_dir,$(1))/$(2)_$(corner).lib)

.PHONY: views-$(1)
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call layout_views,$(level),$(level))))
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call layout_views,$(level)_1200,$(level))))

views: $(LAYOUT_PARTITIONS:%=views-%)

views_1200: $(LAYOUT_PARTITIONS:%=views-%_1200)

.PHONY: views views_1200

# Top level: its own clock step, every corner of the partitions' views,
# the slack run and the picture for the run records
TOP_LAYOUT := $(call layout_dir,dsr_top)

$(foreach top,dsr_top dsr_top_1200,$(call layout_dir,$(top))/floorplan.odb): $(call stamp,flow/top_central_rows.tcl flow/top_clock_room.tcl)

$(TOP_LAYOUT)/cts.odb: $(call stamp,flow/top_clock_levels.tcl flow/top_port_buffers.tcl flow/top_port_clocks.tcl) \
	$(call top_block_libs,dsr_top,ff) $(call top_block_libs,dsr_top,tt)

$(foreach top,dsr_top dsr_top_1200,$(call layout_dir,$(top))/eco.odb): \
	$(call stamp,flow/hold_pads.tcl flow/top_clock_balance.tcl flow/top_clock_levels.tcl flow/top_clock_room.tcl)

$(call layout_dir,dsr_top_1200)/cts.odb: $(call stamp,flow/top_clock_levels.tcl flow/top_port_buffers.tcl flow/top_port_clocks.tcl) \
	$(call top_block_libs,dsr_top_1200,ff) $(call top_block_libs,dsr_top_1200,tt)

SIGNOFF_INPUTS_dsr_top_1200 += views_1200

signoff-slack-dsr_top: $(SIGNOFF_INPUTS_dsr_top)
	signoff run signoff/dsr_top.toml -j $(LAYOUT_THREADS) --only slack,electrical,clocks --out $(LAYOUT_ROOT)/signoff/top_slack

# Pictures of each routed level for the run records and the README, from
# a final DEF: level, DEF, picture. The viewer writes full color, and 32
# colors keep a picture small enough for the README.
define layout_picture
$(3): $(call stamp,flow/picture.tcl) $(2)
	@mkdir -p $(LAYOUT_ROOT)/pictures
	$(call layout_env,$(1)) FLOW_PICTURE_DEF=$(2) FLOW_PICTURE=$(LAYOUT_ROOT)/pictures/$(notdir $(3)) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
	convert $(LAYOUT_ROOT)/pictures/$(notdir $(3)) -colors 32 $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_picture,$(level),$(call layout_dir,$(level))/final.def,runs/img/$(level)_routed.png)))
$(eval $(call layout_picture,dsr_top,$(LAYOUT_ROOT)/dsr_top_eco/layout/final.def,runs/img/dsr_top_eco_routed.png))

pictures: $(LAYOUT_LEVELS:%=runs/img/%_routed.png)

.PHONY: pictures

.PHONY: signoff-slack-dsr_top

# Derive the partition outlines and the die from the synthesized netlists
outline: $(call layout_netlist,dsr_lane) $(call layout_netlist,dsr_encoder) $(call stamp,flow/outline.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_NETLIST=$(call layout_netlist,dsr_lane) \
		ENCODER_NETLIST=$(call layout_netlist,dsr_encoder) $(PNR) -no_splash -exit flow/outline.tcl

.PHONY: outline

# Show that the floorplan check fails on a lane with a turned SRAM, a cell
# in a halo, an open chain and a core too small for its cells, and on a top
# with a channel too wide and too little of M7 reserved
check-floorplan-fault: $(call stamp,scripts/floorplan_fault.tcl scripts/floorplan_fault_top.tcl) \
		$(call layout_dir,dsr_lane)/placed.odb $(call layout_dir,dsr_top)/placed.odb
	$(call layout_run,dsr_lane,floorplan_fault,scripts/floorplan_fault.tcl)
	! $(call layout_env,dsr_lane) CHECK_DB=placed_fault $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
		-log $(call layout_dir,dsr_lane)/check_placed_fault.log -exit scripts/check_floorplan.tcl
	grep -q "^FAIL: macro .* is upright (R90)" $(call layout_dir,dsr_lane)/check_placed_fault.txt
	grep -q "^FAIL: macro .* halo hold no other cell" $(call layout_dir,dsr_lane)/check_placed_fault.txt
	grep -q "^FAIL: chain 3 runs from" $(call layout_dir,dsr_lane)/check_placed_fault.txt
	grep -q "^FAIL: starting utilization" $(call layout_dir,dsr_lane)/check_placed_fault.txt
	@echo "check-floorplan-fault: the check fails on the faulty lane as it must"
	$(call layout_run,dsr_top,floorplan_fault_top,scripts/floorplan_fault_top.tcl)
	! $(call layout_env,dsr_top) CHECK_DB=placed_fault $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
		-log $(call layout_dir,dsr_top)/check_placed_fault.log -exit scripts/check_floorplan.tcl
	grep -q "^FAIL: every channel is at most" $(call layout_dir,dsr_top)/check_placed_fault.txt
	grep -q "^FAIL: M7 reserved over" $(call layout_dir,dsr_top)/check_placed_fault.txt
	@echo "check-floorplan-fault: the check fails on the faulty top as it must"

.PHONY: check-floorplan-fault

# Run the lane through global placement and stitching for CI, then the gates
ci-layout: $(call layout_dir,dsr_lane)/scan_stitch.odb
	$(call layout_run,dsr_lane,check_gates,flow/check_gates.tcl)

.PHONY: ci-layout
