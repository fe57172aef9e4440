# top
TOP := $(BUILD)/ptr_top
TOP_STAMPS := $(TOP)/stamps
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(CONSTRAINTS)/ptr_top_func.sdc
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
# The top sees the tile through the tile's own hand-off views (make views-tile): its
# abstract, GDS, netlist, and a timing view and parasitics for each corner.
TILE_VIEWS := $(TILE)/views
TOP_TILE_INPUTS := $(addprefix $(TILE_VIEWS)/ptr_tile,.lef .gds .v $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

TOP_MACRO_LIBS := $(TILE_VIEWS)/ptr_tile_slow.lib $(SRAM_LIBS)
# From the clock tree on, hold repair may use the HB delay cells, which the kit's list of
# small cells otherwise bars. Earlier stages keep the common list, so that no delay cell
# becomes a port buffer.
TOP_HOLD_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) A*xp*_ASAP7* HA*xp*_ASAP7* \
	INVxp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
top_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_ORFS) GRADE=$(GRADE) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) DONT_USE_CELLS='$(1)'
TOP_FLOW = $(call top_flow,$(DONT_USE))
TOP_HOLD_FLOW = $(call top_flow,$(TOP_HOLD_DONT_USE))
# hold margin of the routed repair, against the router's own extraction; the repair pads
# well past it (1,469 cells at a margin of 3 ps against 1,030 at 0, in two runs of this flow).
# The 1.125 GHz grade keeps 4 ps: sign-off read its closed top's hold at FF at -0.11 ps on a
# deskew memory's write data with a margin of 0 ps, and again at -0.12 ps with 2 ps, so the
# router's reading of that pin lies more than 2 ps above sign-off's.
TOP_ROUTED_HOLD_MARGIN_PS := $(if $(GRADE_SUFFIX),4,0)
# The input ports get this much more. The router's timer gives an input delay at its
# reference pin a common-path credit that sign-off's does not (up to 10 ps), and flat timing
# counts the port budgets from the mean clock arrival of every register, tiles included,
# about 23 ps before the top's own. With 10 ps the work build's flat hold at FF missed by
# 14.9 ps on 74 ends.
TOP_ROUTED_INPUT_HOLD_GUARD_PS := 30
TOP_FLOW_INPUTS := $(TOP_CONFIG) $(TOP_SDC) tools/tools.mk flow/ptr_top/outline.py \
	$(TILE_VIEWS)/ptr_tile.lef $(foreach corner,slow fast,$(TILE_VIEWS)/ptr_tile_$(corner).lib)

.PHONY: synth-top floorplan-top global-place-top place-top cts-top route-top finish-top
.PHONY: early-top check-top-floorplan ci-top top-power-sources
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP)/floorplan.odb $(TOP)/floorplan.png
global-place-top: $(TOP)/global_place.odb
place-top: $(TOP)/place.odb $(TOP)/place.png $(TOP)/reports/place.rpt
cts-top: $(TOP)/cts.odb $(TOP)/reports/cts_clock.rpt $(TOP)/reports/cts.rpt
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.odb $(TOP)/final.png $(TOP)/reports/final_clock.rpt $(TOP)/reports/final.rpt
ci-top: $(TOP_TILE_INPUTS) $(TOP)/checks/flow.pass $(TOP)/checks/floorplan.pass $(TOP)/checks/early.pass $(TOP)/equivalence/pass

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
	$(call content_stamp,$@,$(TOP)/floorplan.odb $(TOP_FLOW_INPUTS) flow/ptr_top/scan_chains.tcl flow/ptr_top/pins.tcl flow/ptr_top/pins_1062.tcl flow/ptr_top/release_strips.tcl flow/ptr_top/global_place_done.tcl flow/scripts/spare_cells.tcl tools/top_global_place.tcl,$(DONT_USE))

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

# clock tree, with timing repair against it in the hook
$(TOP_STAMPS)/cts: $(TOP)/place.odb FORCE
	$(call content_stamp,$@,$(TOP)/place.odb $(TOP_FLOW_INPUTS) flow/ptr_top/cts_prepare.tcl flow/ptr_top/post_cts.tcl,$(TOP_HOLD_DONT_USE))

$(TOP)/cts.odb: $(TOP_STAMPS)/cts
	$(call top_restore,place,3_place,3_place)
	$(TOP_HOLD_FLOW) do-cts
	$(call top_views,cts,4_cts,4_cts)

# freeze input window
# The 1.125 GHz grade leaves a freeze input 247 ps inside the block, and the hold repairs'
# input guards pad it past setup: sign-off read -13.8 ps at SS on cr_freeze[1] at the
# metal-ECO top of its first build. After each repair that pads these inputs, their
# registers and the cells before them take lower threshold voltages until setup at SS keeps
# the floor, as long as hold at FF keeps its own (flow/ptr_top/freeze_window.tcl). In the
# closed top the step also runs ahead of the routed hold repair, whose padding stops at
# zero setup: without it the closed flat hierarchy read -1.1 ps of hold at FF on
# cr_freeze[1]. The released grade's layout does not change.
# Ahead of the routed repair the step makes room for its padding instead: 40 ps of setup,
# about what 15 ps more hold at FF costs at SS, with no hold floor, since the repair pads
# hold after it.
TOP_FREEZE_WINDOW := $(if $(GRADE_SUFFIX),1)
TOP_FREEZE_SETUP_FLOOR_PS := 5
TOP_FREEZE_HOLD_FLOOR_PS := 20
TOP_FREEZE_LAUNCH_HOLD_FLOOR_PS := 5
TOP_FREEZE_ROUTED_SETUP_FLOOR_PS := 40
TOP_FREEZE_ROUTED_HOLD_FLOOR_PS := -1000

# $(call freeze_window,database,slow libraries,fast libraries,log[,setup floor,hold floor])
define freeze_window
$(if $(TOP_FREEZE_WINDOW),WINDOW_SLOW_LIBS='$(2)' WINDOW_FAST_LIBS='$(3)' WINDOW_DB=$(1) WINDOW_OUT_DB=$(1) \
WINDOW_SDC=$(TOP_SDC) WINDOW_SETUP_FLOOR_PS=$(or $(5),$(TOP_FREEZE_SETUP_FLOOR_PS)) WINDOW_HOLD_FLOOR_PS=$(or $(6),$(TOP_FREEZE_HOLD_FLOOR_PS)) \
WINDOW_LAUNCH_HOLD_FLOOR_PS=$(TOP_FREEZE_LAUNCH_HOLD_FLOOR_PS) \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
$(call pnr_script,flow/ptr_top/freeze_window.tcl,$(4))
grep '^freeze window' $(4))
endef

# global and detailed routing, with filler cells, then the routed hold repair
$(TOP_STAMPS)/route: $(TOP)/cts.odb FORCE
	$(call content_stamp,$@,$(TOP)/cts.odb $(TOP_FLOW_INPUTS) tools/routed_hold.tcl $(if $(TOP_FREEZE_WINDOW),flow/ptr_top/freeze_window.tcl),$(TOP_HOLD_DONT_USE) $(TOP_ROUTED_HOLD_MARGIN_PS) $(TOP_ROUTED_INPUT_HOLD_GUARD_PS) $(value freeze_window) $(TOP_FREEZE_WINDOW) $(TOP_FREEZE_SETUP_FLOOR_PS) $(TOP_FREEZE_HOLD_FLOOR_PS) $(TOP_FREEZE_LAUNCH_HOLD_FLOOR_PS) $(TOP_FREEZE_ROUTED_SETUP_FLOOR_PS) $(TOP_FREEZE_ROUTED_HOLD_FLOOR_PS))

$(TOP)/route.odb: $(TOP_STAMPS)/route
	$(call top_restore,cts,4_cts,4_cts)
	$(TOP_HOLD_FLOW) do-route
	$(call freeze_window,$(TOP_RESULTS)/5_route.odb,$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS),$(TOP_FAST_LIBS) $(TILE_VIEWS)/ptr_tile_fast.lib $(SRAM_LIBS),$(TOP)/logs/freeze_window_routed.log,$(TOP_FREEZE_ROUTED_SETUP_FLOOR_PS),$(TOP_FREEZE_ROUTED_HOLD_FLOOR_PS))
	ROUTED_SLOW_LIBS='$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS)' \
	ROUTED_FAST_LIBS='$(TOP_FAST_LIBS) $(TILE_VIEWS)/ptr_tile_fast.lib $(SRAM_LIBS)' \
	ROUTED_DB=$(TOP_RESULTS)/5_route.odb ROUTED_SDC=$(TOP_RESULTS)/5_route.sdc \
	ROUTED_HOLD_MARGIN_PS=$(TOP_ROUTED_HOLD_MARGIN_PS) ROUTED_INPUT_HOLD_GUARD_PS=$(TOP_ROUTED_INPUT_HOLD_GUARD_PS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,tools/routed_hold.tcl,$(TOP)/logs/routed_hold.log)
	$(call freeze_window,$(TOP_RESULTS)/5_route.odb,$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS),$(TOP_FAST_LIBS) $(TILE_VIEWS)/ptr_tile_fast.lib $(SRAM_LIBS),$(TOP)/logs/freeze_window.log)
	$(call top_views,route,5_route,5_route)

# final report and GDS, merged with the tile's own
$(TOP_STAMPS)/finish: $(TOP)/route.odb $(TILE_VIEWS)/ptr_tile.gds FORCE
	$(call content_stamp,$@,$(TOP)/route.odb $(TOP_FLOW_INPUTS) $(TILE_VIEWS)/ptr_tile.gds flow/ptr_top/supply_rc.tcl flow/scripts/gds_clear_dates.py,$(TOP_HOLD_DONT_USE))

$(TOP)/final.odb: $(TOP_STAMPS)/finish
	$(call top_restore,route,5_route,5_route)
	$(TOP_HOLD_FLOW) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	python3 flow/scripts/gds_clear_dates.py $(TOP)/final.gds
	$(call top_views,final,6_final,6_final)

$(TOP)/final.gds: $(TOP)/final.odb ;

# reports and pictures
# A stage's DEF is written together with its database.
$(TOP)/%.def: $(TOP)/%.odb ;

# $(TOP)/reports/STAGE.rpt: timing at both corners; the tree counts from the clock tree stage on
$(TOP)/reports/%.rpt: $(TOP)/%.odb flow/scripts/stage_report.tcl
	mkdir -p $(dir $@)
	REPORT_SLOW_LIBS='$(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS)' \
	REPORT_FAST_LIBS='$(TOP_FAST_LIBS) $(TILE_VIEWS)/ptr_tile_fast.lib $(SRAM_LIBS)' \
	REPORT_DB=$< REPORT_SDC=$(TOP)/$*.sdc \
	REPORT_TREE=$(if $(filter cts route final,$*),1,0) \
	REPORT_PARASITICS=$(if $(filter route final,$*),extracted,placement) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,flow/scripts/stage_report.tcl,$@)

# $(call clock_report,stage,corner,library corner): insertion delay and skew of one corner
define clock_report
CLOCK_CORNER=$(2) CLOCK_LIBS='$(call asap7_libs,$(3),$(TOP_VT)) $(TILE_VIEWS)/ptr_tile_$(2).lib $(SRAM_LIBS)' \
CLOCK_DB=$(TOP)/$(1).odb CLOCK_SDC=$(TOP_SDC) CLOCK_PARASITICS=$(if $(filter route final,$(1)),extracted,placement) \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
$(call pnr_script,flow/ptr_top/clock_report.tcl,$(TOP)/logs/$(1)_clock_$(2).log)
endef

# $(TOP)/reports/STAGE_clock.rpt: both corners, each in a session of its own, with the committed
# constraints, because the saved ones name the slow library
$(TOP)/reports/%_clock.rpt: $(TOP)/%.odb flow/ptr_top/clock_report.tcl
	mkdir -p $(dir $@)
	$(call clock_report,$*,slow,SS)
	$(call clock_report,$*,fast,FF)
	cat $(TOP)/logs/$*_clock_slow.log $(TOP)/logs/$*_clock_fast.log | grep -v '^read \|^\[\|^generated-by' > $@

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
	CHECK_DEF=$< CHECK_LEFS='$(TOP_CHECK_LEFS)' FLOW_HOME=$(FLOW_HOME) SPARE_PREFIX=spare_ \
	$(call pnr_script,flow/ptr_top/check_floorplan.tcl,$(TOP)/checks/floorplan.log)
	tail -1 $(TOP)/checks/floorplan.log
	python3 flow/ptr_top/power_sources.py $(TOP)/floorplan.def $(TOP)/checks/power_sources.toml
	cmp -s $(TOP)/checks/power_sources.toml signoff/ptr_top_power.toml || \
		{ echo "signoff/ptr_top_power.toml does not match the power grid; run make top-power-sources"; exit 1; }
	touch $@

$(TOP)/checks/early.pass: $(TOP)/place.def signoff/ptr_top$(GRADE_SUFFIX).toml signoff/ptr_top_power.toml $(TOP_SDC) $(CONSTRAINTS)/ptr_top_shift.sdc
	mkdir -p $(dir $@)
	signoff run signoff/ptr_top$(GRADE_SUFFIX).toml --early $< > $(TOP)/checks/early.log 2>&1 || { tail -30 $(TOP)/checks/early.log; exit 1; }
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

# hand-off views
# Each corner's timing view and parasitics come from a session of their own, because with
# several corners loaded every view gets the slow clock-to-output. The constraints lose
# set_driving_cell, which would add the port driver's delay to every arc.
TOP_VIEWS := $(TOP)/views
top_view_corner_slow := SS
top_view_corner_typical := TT
top_view_corner_fast := FF
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/ptr_top,.lef .v .gds _func.sdc _shift.sdc \
	$(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

.PHONY: views-top
views-top: $(TOP_VIEW_FILES)

$(TOP)/view_logs/ptr_top_views.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/ptr_top_%.lib: $(TOP)/final.odb $(TOP)/view_logs/ptr_top_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(dir $@)
	VIEW_LIBS='$(call asap7_libs,$(top_view_corner_$*),$(TOP_VT)) $(TILE_VIEWS)/ptr_tile_$*.lib $(SRAM_LIBS)' \
	VIEW_DB=$(TOP)/final.odb VIEW_SDC=$(TOP)/view_logs/ptr_top_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	VIEW_SPEF=$(TOP_VIEWS)/ptr_top_$*.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TOP)/view_logs/$*.log)

$(TOP_VIEWS)/ptr_top_%.spef: $(TOP_VIEWS)/ptr_top_%.lib ;

$(TOP_VIEWS)/ptr_top.lef: $(TOP)/final.odb flow/scripts/abstract_view.tcl
	mkdir -p $(dir $@) $(TOP)/view_logs
	VIEW_DB=$(TOP)/final.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/scripts/abstract_view.tcl,$(TOP)/view_logs/abstract.log)

$(TOP_VIEWS)/ptr_top.v: $(TOP)/final.odb
	mkdir -p $(dir $@)
	cp $(TOP)/final.v $@

$(TOP_VIEWS)/ptr_top.gds: $(TOP)/final.odb
	mkdir -p $(dir $@)
	cp $(TOP)/final.gds $@

$(TOP_VIEWS)/ptr_top_%.sdc: $(CONSTRAINTS)/ptr_top_%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# flat timing
# Both levels' final netlists are linked into one design, the tile's parasitics are read
# under each of its eight instances, and each mode is timed at SS and FF with the sign-off
# constraints, a session each. Any negative slack or unannotated net fails. It runs in
# OpenSTA, sign-off's timer, because the router's own resolves the port budgets' reference
# register otherwise and read the tile's shift-mode port paths up to 28 ps apart from it.
FLAT := $(TOP)/flat_timing

# $(call flat_timing,mode,corner,top netlist,tile netlist,top parasitics folder,tile parasitics folder,log)
# Mode flow reads the functional constraints as the flow does.
flat_library_corner_slow := SS
flat_library_corner_fast := FF
define flat_timing
mkdir -p $(dir $(7))
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(CONSTRAINTS)/ptr_top_$(if $(filter flow,$(1)),func,$(1)).sdc \
FLAT_LIBS='$(call timing_libs,$(flat_library_corner_$(2)),$(TOP_VT)) $(SRAM_LIBS)' \
FLAT_NETLISTS='$(4) $(3)' \
FLAT_TOP_SPEF=$(5)/ptr_top_$(2).spef FLAT_TILE_SPEF=$(6)/ptr_tile_$(2).spef \
sta -no_init -exit flow/ptr_top/flat_timing.tcl > $(7).run 2>&1 || { tail -20 $(7).run; exit 1; }
mv $(7).run $(7)
grep '^flat timing' $(7)
endef
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
FLAT_TIMING_LIBS = $(foreach corner,SS FF,$(call timing_libs,$(corner),$(TOP_VT)))

# The sessions are single-threaded and run side by side.
.PHONY: flat-timing
flat-timing: $(TOP_VIEW_FILES) $(TOP_TILE_INPUTS) $(FLAT_TIMING_LIBS)
	$(MAKE) --no-print-directory -j 4 $(FLAT)/pass

$(FLAT)/%.log: $(TOP_VIEW_FILES) $(TOP_TILE_INPUTS) flow/ptr_top/flat_timing.tcl $(FLAT_TIMING_LIBS) \
		$(CONSTRAINTS)/ptr_top_func.sdc $(CONSTRAINTS)/ptr_top_shift.sdc
	$(call flat_timing,$(call flat_mode,$*),$(call flat_corner,$*),$(TOP_VIEWS)/ptr_top.v,$(TILE_VIEWS)/ptr_tile.v,$(TOP_VIEWS),$(TILE_VIEWS),$@)

$(FLAT)/pass: $(foreach mode,func shift,$(FLAT)/$(mode)_slow.log $(FLAT)/$(mode)_fast.log)
	touch $@

# scan shift simulation
# Every chain is traced through the top's netlist and through the tile's for its length
# and inversions, then a random pattern is shifted through all 37 chains at the shift
# period and read back. The cell models are the tile's run-time copies.
TOP_SCAN := $(TOP)/scan_sim

# $(call top_scan_sim,top netlist,tile netlist,folder)
define top_scan_sim
mkdir -p $(3)
rm -f $(3)/pass
python3 flow/ptr_top/scan_trace.py $(1) $(2) --chains 37 --max-length 1000 --plusargs $(3)/chains.args
$(call simulate,ptr_top_scan_tb,-nospecify --seed 1 $(TILE)/scan_sim/cells.v rtl/models/fakeregfile_128x64.v \
	rtl/models/fakeram_256x128.v $(2) $(1) tb/ptr_top_scan_tb.sv,$$(cat $(3)/chains.args) +period_ns=5,$(3)/shift.log)
grep -A1 'bits read back' $(3)/shift.log
grep -q '^SCAN SHIFT PASS' $(3)/shift.log
touch $(3)/pass
endef

.PHONY: scan-sim-top
scan-sim-top: $(TOP_SCAN)/pass

$(TOP_SCAN)/pass: $(TOP)/final.odb $(TILE_VIEWS)/ptr_tile.v $(TILE)/scan_sim/cells.v \
		tb/ptr_top_scan_tb.sv flow/ptr_top/scan_trace.py flow/scripts/scan_chains.py
	$(call top_scan_sim,$(TOP)/final.v,$(TILE_VIEWS)/ptr_tile.v,$(TOP_SCAN))

# threshold voltage mix of the routed top
.PHONY: vt-mix-top
vt-mix-top: $(TOP)/final.odb
	python3 flow/scripts/vt_mix.py $(TOP)/final.v --slvt-max 35 --rvt-min 30

# picture of the routed top for the run records, cut to 1,000 pixels and 64 colours
.PHONY: top-picture
top-picture: runs/images/ptr_top$(GRADE_SUFFIX).png

runs/images/ptr_top$(GRADE_SUFFIX).png: $(TOP)/final.odb flow/scripts/save_image.tcl
	mkdir -p $(TOP)/images
	IMAGE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS) $(TILE_VIEWS)/ptr_tile.lef' \
	IMAGE_DEF=$(TOP)/final.def IMAGE_FILE=$(abspath $(TOP)/images/final.png) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/scripts/save_image.tcl > $(TOP)/logs/final_image.log 2>&1 || { tail -20 $(TOP)/logs/final_image.log; exit 1; }
	convert $(TOP)/images/final.png -resize 1000x -colors 64 PNG8:$@

# whole sign-off of the top, after the project's own checks; its levels check reads the
# tile's run in $(BUILD)/signoff/ptr_tile$(GRADE_SUFFIX)
.PHONY: signoff-top
signoff-top: scan-sim-top vt-mix-top views-top flat-timing $(TOP)/reports/final_clock.rpt
	signoff run signoff/ptr_top$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_top$(GRADE_SUFFIX)

# input hold report
# Hold delay cells of the closed top by class, and the hold budget of sample paths term by
# term, at SS and FF, with the parasitics of the top's last sign-off run (make signoff-top
# first). Timed in OpenROAD from the DEF, as sign-off times it.
input_hold_lib_corner_SS := slow
input_hold_lib_corner_FF := fast
.PHONY: input-hold
input-hold: $(TOP)/reports/input_hold_SS.rpt $(TOP)/reports/input_hold_FF.rpt

$(TOP)/reports/input_hold_%.rpt: $(TOP)/final.def $(BUILD)/signoff/ptr_top$(GRADE_SUFFIX)/parasitics/%.spef flow/ptr_top/input_hold.tcl \
		$(call timing_libs,SS,$(TOP_VT)) $(call timing_libs,FF,$(TOP_VT))
	mkdir -p $(dir $@)
	HOLD_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS) $(TILE_VIEWS)/ptr_tile.lef' \
	HOLD_LIBS='$(call timing_libs,$*,$(TOP_VT)) $(TILE_VIEWS)/ptr_tile_$(input_hold_lib_corner_$*).lib $(SRAM_LIBS)' \
	HOLD_DEF=$(TOP)/final.def HOLD_SPEF=$(BUILD)/signoff/ptr_top$(GRADE_SUFFIX)/parasitics/$*.spef \
	HOLD_SDC=$(TOP_SDC) HOLD_CORNER=$* \
	openroad -no_init -no_splash -exit flow/ptr_top/input_hold.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^Warning' $@.log > $@
