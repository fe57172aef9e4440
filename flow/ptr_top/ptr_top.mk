# top
TOP := $(BUILD)/ptr_top
TOP_STAMPS := $(TOP)/stamps
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/ptr_top_func.sdc
TOP_VT := LVT RVT SLVT
TOP_SLOW_LIBS := $(call asap7_libs,SS,$(TOP_VT))
TOP_FAST_LIBS := $(call asap7_libs,FF,$(TOP_VT))
TOP_CONFIG := flow/ptr_top/config.mk
TOP_NETLIST := $(TOP)/synth/ptr_top.v
TOP_ORFS := $(abspath $(TOP))/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/ptr_top/base
SRAM_LIBS := $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeram_256x128.lib
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# tile views
# The top sees the tile through an abstract and one timing view a corner, each written in a
# session of its own from a copy of the tile's latest saved database. The copy follows the
# database's content and never asks for the tile to be rebuilt, so the tile flow must have
# run first.
TILE_VIEWS := $(TOP)/tile_views
TILE_VIEW_DB ?= $(TILE)/place.odb
view_corner_slow := SS
view_corner_typical := TT
view_corner_fast := FF

$(TOP_STAMPS)/tile_db: FORCE
	$(call content_stamp,$@,$(TILE_VIEW_DB),)

$(TILE_VIEWS)/ptr_tile.odb: $(TOP_STAMPS)/tile_db
	mkdir -p $(dir $@)
	cp $(TILE_VIEW_DB) $@

$(TILE_VIEWS)/ptr_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS)/ptr_tile_%.lib: $(TILE_VIEWS)/ptr_tile.odb $(TILE_VIEWS)/ptr_tile_views.sdc flow/ptr_top/tile_timing.tcl
	VIEW_LIBS='$(call asap7_libs,$(view_corner_$*),$(TILE_VT))' VIEW_DB=$(TILE_VIEWS)/ptr_tile.odb \
	VIEW_SDC=$(TILE_VIEWS)/ptr_tile_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,flow/ptr_top/tile_timing.tcl,$(TILE_VIEWS)/$*.log)

$(TILE_VIEWS)/ptr_tile.lef: $(TILE_VIEWS)/ptr_tile.odb flow/ptr_top/tile_abstract.tcl
	VIEW_DB=$(TILE_VIEWS)/ptr_tile.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/ptr_top/tile_abstract.tcl,$(TILE_VIEWS)/abstract.log)

TOP_MACRO_LIBS := $(TILE_VIEWS)/ptr_tile_slow.lib $(SRAM_LIBS)
TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_ORFS) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) DONT_USE_CELLS='$(DONT_USE)'
TOP_FLOW_INPUTS := $(TOP_CONFIG) $(TOP_SDC) tools/tools.mk flow/ptr_top/outline.py \
	$(TILE_VIEWS)/ptr_tile.lef $(foreach corner,slow fast,$(TILE_VIEWS)/ptr_tile_$(corner).lib)

.PHONY: tile-views synth-top floorplan-top global-place-top place-top early-top check-top-floorplan ci-top top-power-sources
tile-views: $(TILE_VIEWS)/ptr_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/ptr_tile_$(corner).lib)
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP)/floorplan.odb $(TOP)/floorplan.png
global-place-top: $(TOP)/global_place.odb
place-top: $(TOP)/place.odb $(TOP)/place.png $(TOP)/place_report.log
ci-top: tile-views $(TOP)/checks/flow.pass $(TOP)/checks/floorplan.pass $(TOP)/checks/early.pass $(TOP)/equivalence/pass

# $(call top_views,stage,flow database,flow constraints,more settings): saves a stage's database, constraints, DEF and netlist
define top_views
cp $(TOP_RESULTS)/$(2).odb $(TOP)/$(1).odb
cp $(TOP_RESULTS)/$(3).sdc $(TOP)/$(1).sdc
VIEW_LIBS='$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS)' VIEW_DB=$(TOP)/$(1).odb VIEW_DEF=$(TOP)/$(1).def \
VIEW_NETLIST=$(TOP)/$(1).v $(4) \
$(call pnr_script,flow/scripts/write_views.tcl,$(TOP)/logs/$(1)_views.log)
endef

# $(call top_restore,stage,flow database,flow constraints): puts a saved stage back as the flow's input
define top_restore
mkdir -p $(TOP_RESULTS) $(TOP)/logs
cp $(TOP)/$(1).odb $(TOP_RESULTS)/$(2).odb
cp $(TOP)/$(1).sdc $(TOP_RESULTS)/$(3).sdc
endef

# synthesis
# The tiles and memories are black boxes, known to synthesis by their timing views.
$(TOP_STAMPS)/synth: $(TILE_VIEWS)/ptr_tile_slow.lib FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TILE_VIEWS)/ptr_tile_slow.lib tools/synth.tcl tools/tools.mk,$(TOP_SLOW_LIBS) $(SRAM_LIBS) $(DONT_USE))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	mkdir -p $(TOP)/logs
	rm -rf $(TOP)/synth/stages
	$(call synthesize,ptr_top,$@,$(TOP_SDC),$(TOP_RTL),$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS),$(DONT_USE),$(TOP)/synth/stages,$(TOP)/logs/synth.log)

# floorplan: scan swap, die from the tile's size, macros, taps and power grid
$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(TOP_FLOW_INPUTS) FORCE
	$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_FLOW_INPUTS) flow/scripts/scan_swap.tcl flow/ptr_top/macros.tcl flow/ptr_top/pdn.tcl,$(DONT_USE))

$(TOP)/floorplan.odb: $(TOP_STAMPS)/floorplan
	mkdir -p $(TOP_RESULTS) $(TOP)/logs
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	$(call top_views,floorplan,2_floorplan,2_floorplan)

# global placement: first placement, scan stitch, pins, timing-driven placement
$(TOP_STAMPS)/global_place: $(TOP)/floorplan.odb FORCE
	$(call content_stamp,$@,$(TOP)/floorplan.odb $(TOP_FLOW_INPUTS) flow/ptr_top/scan_chains.tcl flow/ptr_top/pins.tcl flow/ptr_top/release_strips.tcl,$(DONT_USE))

$(TOP)/global_place.odb: $(TOP_STAMPS)/global_place
	$(call top_restore,floorplan,2_floorplan,2_floorplan)
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_3_place_gp.sdc
	$(call top_views,global_place,3_3_place_gp,3_3_place_gp,VIEW_FUNCTIONAL_NETLIST=$(TOP)/global_place_functional.v)

# placement: repair and legal placement
$(TOP_STAMPS)/place: $(TOP)/global_place.odb FORCE
	$(call content_stamp,$@,$(TOP)/global_place.odb $(TOP_FLOW_INPUTS),$(DONT_USE))

$(TOP)/place.odb: $(TOP_STAMPS)/place
	$(call top_restore,global_place,3_3_place_gp,2_floorplan)
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call top_views,place,3_place,3_place,VIEW_FUNCTIONAL_NETLIST=$(TOP)/place_functional.v)

# reports and pictures
# A stage's DEF is written together with its database.
$(TOP)/%.def: $(TOP)/%.odb ;

$(TOP)/place_report.log: $(TOP)/place.odb flow/scripts/stage_report.tcl
	REPORT_SLOW_LIBS='$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS)' \
	REPORT_FAST_LIBS='$(TOP_FAST_LIBS) $(TILE_VIEWS)/ptr_tile_fast.lib $(SRAM_LIBS)' \
	REPORT_DB=$(TOP)/place.odb REPORT_SDC=$(TOP)/place.sdc REPORT_TREE=0 REPORT_PARASITICS=placement \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,flow/scripts/stage_report.tcl,$@)

$(TOP)/%.png: $(TOP)/%.def flow/ptr_top/picture.tcl
	IMAGE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS) $(TILE_VIEWS)/ptr_tile.lef' \
	IMAGE_DEF=$(TOP)/$*.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/ptr_top/picture.tcl > $(TOP)/logs/$*_image.log 2>&1 || { tail -20 $(TOP)/logs/$*_image.log; exit 1; }

# checks
# CI takes the top through legal placement, holds that layout to its constraints and
# supplies in every mode and to the floorplan and scan targets, runs sign-off's early checks
# on it and proves its netlist equal to the RTL.
TOP_CHECK_LEFS := $(TILE_VIEWS)/ptr_tile.lef $(SRAM_LEFS)

# $(call top_check_flow,mode,constraints): the constraint and supply check of one mode
define top_check_flow
CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_LIBS='$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS)' \
CHECK_DB=$(TOP)/place.odb CHECK_LEGAL=1 \
$(call pnr_script,flow/scripts/check_flow.tcl,$(TOP)/checks/flow_$(1).log)
tail -1 $(TOP)/checks/flow_$(1).log
endef

# Only the flow's own mode is checked here. In the sign-off modes the router's check_setup
# warns that scan_en, held by case analysis, reaches the tiles' timing models,
# and sign-off's early run judges those modes' constraints itself.
$(TOP)/checks/flow.pass: $(TOP)/place.odb flow/scripts/check_flow.tcl
	mkdir -p $(dir $@)
	$(call top_check_flow,flow,$(TOP_SDC))
	touch $@

# The committed feed points must still lie on the grid's M9 straps.
$(TOP)/checks/floorplan.pass: $(TOP)/place.def $(TOP)/floorplan.def flow/ptr_top/check_floorplan.tcl \
		flow/ptr_top/power_sources.py $(TOP_CONFIG) signoff/ptr_top.limits.toml signoff/ptr_top_power.toml
	mkdir -p $(dir $@)
	CHECK_DEF=$< CHECK_LEFS='$(TOP_CHECK_LEFS)' FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_script,flow/ptr_top/check_floorplan.tcl,$(TOP)/checks/floorplan.log)
	tail -1 $(TOP)/checks/floorplan.log
	python3 flow/ptr_top/power_sources.py $(TOP)/floorplan.def $(TOP)/checks/power_sources.toml
	cmp -s $(TOP)/checks/power_sources.toml signoff/ptr_top_power.toml || \
		{ echo "signoff/ptr_top_power.toml does not match the power grid; run make top-power-sources"; exit 1; }
	touch $@

$(TOP)/checks/early.pass: $(TOP)/place.def signoff/ptr_top.toml signoff/ptr_top_power.toml $(TOP_SDC) constraints/ptr_top_shift.sdc
	mkdir -p $(dir $@)
	signoff run signoff/ptr_top.toml --early $< > $(TOP)/checks/early.log 2>&1 || { tail -30 $(TOP)/checks/early.log; exit 1; }
	tail -1 $(TOP)/checks/early.log
	touch $@

$(TOP_STAMPS)/equivalence: $(TOP)/place.odb FORCE
	$(call content_stamp,$@,$(TOP)/place_functional.v $(TOP_RTL) tools/tools.mk,$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS))

$(TOP)/equivalence/pass: $(TOP_STAMPS)/equivalence
	$(call prove_equal,ptr_top,$(TOP_RTL),$(TOP_SLOW_LIBS) $(abspath $(TOP_MACRO_LIBS)),$(TOP)/place_functional.v,$(TOP)/synth/stages,$(TOP)/equivalence)
	touch $@

check-top-floorplan: $(TOP)/checks/floorplan.pass
early-top: $(TOP)/checks/early.pass

# The power grid's feed points for sign-off, written again whenever the grid changes.
top-power-sources: $(TOP)/floorplan.def
	python3 flow/ptr_top/power_sources.py $< signoff/ptr_top_power.toml
