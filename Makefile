SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SDC_HELPER_DIR := /opt/signoff
BUILD := build

include tools/tools.mk

.PHONY: help
help:
	@echo "tile stages: synth-tile floorplan-tile global-place-tile place-tile cts-tile route-tile finish-tile"
	@echo "tile checks: ci-tile check-tile-floorplan early-tile"
	@echo "tile views: build/ptr_tile/reports/STAGE.rpt build/ptr_tile/images/STAGE.png"

# kit
# Liberty files of one corner (SS, TT or FF) for the threshold voltages given.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(foreach vt,$(2), \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The same for timing in the sign-off modes, with run-time copies of the sequential cells
# whose clock gates pass the clock while scan_en is held at 1.
TIMING_LIB := $(BUILD)/liberty
timing_libs = $(subst $(ASAP7_LIB)/asap7sc7p5t_SEQ,$(TIMING_LIB)/asap7sc7p5t_SEQ,$(call asap7_libs,$(1),$(2)))

$(TIMING_LIB)/asap7sc7p5t_SEQ_%.lib: $(ASAP7_LIB)/asap7sc7p5t_SEQ_%.lib flow/scripts/icg_liberty.py
	mkdir -p $(dir $@)
	python3 flow/scripts/icg_liberty.py $< $@

# Cells barred in synthesis and in every repair. Plain flops must have a scan twin, scan
# flops and clock gates come only from the scan swap and the RTL, and the smallest cells
# (xp, x1p) are left out for pin access, as the kit's flow does.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# content stamps
# A stamp holds the hashes of a stage's input files and of its settings, among them the
# tool command lines that it runs. It is rewritten only when they change, so a stage
# reruns when the content of its inputs changes and not when their dates do.
# $(call content_stamp,stamp,files,settings)
define content_stamp
$(shell mkdir -p $(dir $(1)))$(file >$(1).settings,$(3))
@sha256sum $(2) $(1).settings > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# tile
TILE := $(BUILD)/ptr_tile
TILE_STAMPS := $(TILE)/stamps
TILE_TOP := ptr_tile
TILE_RTL := rtl/common/ptr_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/ptr_tile_func.sdc
TILE_SDC_MODES := constraints/ptr_tile_func.sdc constraints/ptr_tile_shift.sdc
TILE_VT := LVT RVT SLVT
TILE_SLOW_LIBS := $(call asap7_libs,SS,$(TILE_VT))
TILE_CONFIG := flow/ptr_tile/config.mk
TILE_NETLIST := $(TILE)/synth/ptr_tile.v
TILE_ORFS := $(abspath $(TILE))/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/ptr_tile/base
TILE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_ORFS) \
	TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
	DONT_USE_CELLS='$(DONT_USE)'
TILE_FLOW_INPUTS := $(TILE_CONFIG) $(TILE_SDC)

# $(call tile_views,stage,flow database,flow constraints,more settings): saves a stage's database, constraints, DEF and netlist
define tile_views
cp $(TILE_RESULTS)/$(2).odb $(TILE)/$(1).odb
cp $(TILE_RESULTS)/$(3).sdc $(TILE)/$(1).sdc
VIEW_LIBS='$(TILE_SLOW_LIBS)' VIEW_DB=$(TILE)/$(1).odb VIEW_DEF=$(TILE)/$(1).def \
VIEW_NETLIST=$(TILE)/$(1).v $(4) \
$(call pnr_script,flow/scripts/write_views.tcl,$(TILE)/logs/$(1)_views.log)
endef

# $(call tile_restore,stage,flow database,flow constraints): puts a saved stage back as the flow's input
define tile_restore
mkdir -p $(TILE_RESULTS) $(TILE)/logs
cp $(TILE)/$(1).odb $(TILE_RESULTS)/$(2).odb
cp $(TILE)/$(1).sdc $(TILE_RESULTS)/$(3).sdc
endef

.PHONY: synth-tile floorplan-tile global-place-tile place-tile cts-tile route-tile finish-tile
synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE)/floorplan.odb
global-place-tile: $(TILE)/global_place.odb
place-tile: $(TILE)/place.odb
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb
finish-tile: $(TILE)/final.odb

# synthesis
$(TILE_STAMPS)/synth: FORCE
	$(call content_stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_SLOW_LIBS) $(DONT_USE) $(value synthesize))

$(TILE_NETLIST): $(TILE_STAMPS)/synth
	mkdir -p $(TILE)/logs
	rm -rf $(TILE)/synth/stages
	$(call synthesize,$(TILE_TOP),$@,$(TILE_SDC),$(TILE_RTL),$(TILE_SLOW_LIBS),$(DONT_USE),$(TILE)/synth/stages,$(TILE)/logs/synth.log)

# floorplan: scan swap, core, taps and power grid
$(TILE_STAMPS)/floorplan: $(TILE_NETLIST) FORCE
	$(call content_stamp,$@,$(TILE_NETLIST) $(TILE_FLOW_INPUTS) flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl,$(TILE_FLOW) $(value tile_views))

$(TILE)/floorplan.odb: $(TILE_STAMPS)/floorplan
	mkdir -p $(TILE_RESULTS) $(TILE)/logs
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan
	$(call tile_views,floorplan,2_floorplan,2_floorplan)

# global placement: first placement, scan stitch, pins, timing-driven placement
$(TILE_STAMPS)/global_place: $(TILE)/floorplan.odb FORCE
	$(call content_stamp,$@,$(TILE)/floorplan.odb $(TILE_FLOW_INPUTS) flow/scripts/scan_stitch.tcl flow/scripts/tile_pins.tcl flow/scripts/spare_cells.tcl,$(TILE_FLOW) $(value tile_views))

$(TILE)/global_place.odb: $(TILE_STAMPS)/global_place
	$(call tile_restore,floorplan,2_floorplan,2_floorplan)
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE_RESULTS)/2_floorplan.sdc $(TILE_RESULTS)/3_3_place_gp.sdc
	$(call tile_views,global_place,3_3_place_gp,3_3_place_gp,VIEW_FUNCTIONAL_NETLIST=$(TILE)/global_place_functional.v)

# placement: repair and legal placement
$(TILE_STAMPS)/place: $(TILE)/global_place.odb FORCE
	$(call content_stamp,$@,$(TILE)/global_place.odb $(TILE_FLOW_INPUTS),$(TILE_FLOW) $(value tile_views))

$(TILE)/place.odb: $(TILE_STAMPS)/place
	$(call tile_restore,global_place,3_3_place_gp,2_floorplan)
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call tile_views,place,3_place,3_place)

# clock tree, with timing repair against it in the hook
$(TILE_STAMPS)/cts: $(TILE)/place.odb FORCE
	$(call content_stamp,$@,$(TILE)/place.odb $(TILE_FLOW_INPUTS) flow/scripts/tile_post_cts.tcl,$(TILE_FLOW) $(value tile_views))

$(TILE)/cts.odb: $(TILE_STAMPS)/cts
	$(call tile_restore,place,3_place,3_place)
	$(TILE_FLOW) do-cts
	$(call tile_views,cts,4_cts,4_cts)

# global and detailed routing
$(TILE_STAMPS)/route: $(TILE)/cts.odb FORCE
	$(call content_stamp,$@,$(TILE)/cts.odb $(TILE_FLOW_INPUTS),$(TILE_FLOW) $(value tile_views))

$(TILE)/route.odb: $(TILE_STAMPS)/route
	$(call tile_restore,cts,4_cts,4_cts)
	$(TILE_FLOW) do-route
	$(call tile_views,route,5_route,5_route)

# fill, final report and GDS
$(TILE_STAMPS)/finish: $(TILE)/route.odb FORCE
	$(call content_stamp,$@,$(TILE)/route.odb $(TILE_FLOW_INPUTS) flow/scripts/gds_clear_dates.py,$(TILE_FLOW) $(value tile_views))

$(TILE)/final.odb: $(TILE_STAMPS)/finish
	$(call tile_restore,route,5_route,5_route)
	$(TILE_FLOW) do-finish do-gds
	cp $(TILE_RESULTS)/6_final.gds $(TILE)/final.gds
	python3 flow/scripts/gds_clear_dates.py $(TILE)/final.gds
	$(call tile_views,final,6_final,6_final)

-include flow/ptr_top/ptr_top.mk
include tests/tests.mk

# checks
# CI takes the flow through global placement, holds that layout to its constraints and
# supplies in every mode, and proves its netlist equal to the RTL.
TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call check_flow,database,legal placement,log): the constraint and supply check in each mode
define check_flow
$(foreach mode,flow:constraints/ptr_tile_func.sdc func:constraints/ptr_tile_func.sdc shift:constraints/ptr_tile_shift.sdc,
CHECK_MODE=$(word 1,$(subst :, ,$(mode))) CHECK_SDC=$(word 2,$(subst :, ,$(mode))) \
CHECK_LIBS='$(TILE_SLOW_LIBS)' CHECK_DB=$(1) CHECK_LEGAL=$(2) \
$(call pnr_script,flow/scripts/check_flow.tcl,$(3)_$(word 1,$(subst :, ,$(mode))).log)
tail -1 $(3)_$(word 1,$(subst :, ,$(mode))).log)
endef

.PHONY: ci-tile check-tile-floorplan early-tile
ci-tile: $(TILE)/checks/global_place.pass $(TILE)/equivalence/pass

$(TILE_STAMPS)/check_global_place: $(TILE)/global_place.odb FORCE
	$(call content_stamp,$@,$(TILE)/global_place.odb $(TILE_SDC_MODES) flow/scripts/check_flow.tcl,$(value check_flow) $(value pnr_script))

$(TILE)/checks/global_place.pass: $(TILE_STAMPS)/check_global_place
	mkdir -p $(dir $@)
	$(call check_flow,$(TILE)/global_place.odb,0,$(TILE)/checks/global_place)
	touch $@

$(TILE_STAMPS)/equivalence: $(TILE)/global_place.odb FORCE
	$(call content_stamp,$@,$(TILE)/global_place_functional.v $(TILE_RTL),$(TILE_SLOW_LIBS) $(value prove_equal))

$(TILE)/equivalence/pass: $(TILE_STAMPS)/equivalence
	$(call prove_equal,$(TILE_TOP),$(TILE_RTL),$(TILE_SLOW_LIBS),$(TILE)/global_place_functional.v,$(TILE)/synth/stages,$(TILE)/equivalence)
	touch $@

# floorplan and scan targets on the placed layout
check-tile-floorplan: $(TILE)/floorplan.odb $(TILE)/place.odb
	FLOORPLAN_CHECK_ARGS="--targets flow/ptr_tile/targets.toml --settings $(TILE_CONFIG) \
		--start $(TILE)/floorplan.def --placed $(TILE)/place.def $(foreach lef,$(TILE_LEFS),--lef $(lef))" \
	openroad -python -no_init -exit flow/scripts/check_floorplan.py 2>&1 \
		| grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'
	mkdir -p $(TILE)/checks
	$(call tile_feeds,$(TILE)/floorplan.def,$(TILE)/checks/power_sources.toml)
	cmp -s $(TILE)/checks/power_sources.toml signoff/ptr_tile_power.toml || \
		{ echo "signoff/ptr_tile_power.toml does not match the power grid; run make tile-power-sources"; exit 1; }

# sign-off's early checks on the placed layout
early-tile: $(TILE)/place.odb
	signoff run signoff/ptr_tile.toml --early $(TILE)/place.def

# reports and pictures
TILE_FAST_LIBS := $(call asap7_libs,FF,$(TILE_VT))

# $(TILE)/reports/STAGE.rpt: timing at both corners; the tree counts from the clock tree stage on
$(TILE)/reports/%.rpt: $(TILE)/%.odb flow/scripts/stage_report.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_DB=$< REPORT_SDC=$(TILE)/$*.sdc \
	REPORT_SLOW_LIBS='$(TILE_SLOW_LIBS)' REPORT_FAST_LIBS='$(TILE_FAST_LIBS)' \
	REPORT_TREE=$(if $(filter cts route final,$*),1,0) \
	REPORT_PARASITICS=$(if $(filter route final,$*),extracted,placement) \
	$(call pnr_script,flow/scripts/stage_report.tcl,$@)

$(TILE)/images/%.png: $(TILE)/%.odb flow/scripts/save_image.tcl
	mkdir -p $(dir $@)
	IMAGE_LEFS='$(TILE_LEFS)' IMAGE_DEF=$(TILE)/$*.def IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/save_image.tcl > $(TILE)/logs/image_$*.log 2>&1

# picture of the routed tile for the runs and the README, kept under 300 KB
.PHONY: tile-picture
tile-picture: $(TILE)/final.odb flow/scripts/save_image.tcl
	IMAGE_LEFS='$(TILE_LEFS)' IMAGE_DEF=$(TILE)/final.def IMAGE_FILE=$(abspath runs/images/ptr_tile.png) \
	IMAGE_PIXELS=360 IMAGE_LAYERS='M2 M3 M4 M5 M6' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/save_image.tcl > $(TILE)/logs/image_readme.log 2>&1
	@ls -l runs/images/ptr_tile.png

# power grid feed points
# The tile's drop is judged with feeds only where the top's M7 straps cross its M6 pins.
# Those straps stand 10.8 um apart for each net (VSS 2.0 um and VDD 7.4 um from the top's
# core edge), so each of the four tile columns meets them at another offset. Each net is
# fed as in the column that leaves the longest strap end unfed: VDD as in the fourth
# column (first crossing 9.392 um from the tile's west edge) and VSS as in the second
# (10.664 um).
TILE_FEED_PITCH := 10.8
TILE_FEED_VDD := 9.392
TILE_FEED_VSS := 10.664
tile_feeds = python3 flow/scripts/tile_power_sources.py $(1) $(2) \
	--pitch $(TILE_FEED_PITCH) --vdd $(TILE_FEED_VDD) --vss $(TILE_FEED_VSS)

.PHONY: tile-power-sources
tile-power-sources: $(TILE)/floorplan.odb
	$(call tile_feeds,$(TILE)/floorplan.def,signoff/ptr_tile_power.toml)

# threshold voltage mix of the routed tile
.PHONY: vt-mix-tile
vt-mix-tile: $(TILE)/final.odb
	python3 flow/scripts/vt_mix.py $(TILE)/final.v --slvt-max 35 --rvt-min 30

# hand-off views
# Each corner's timing view and parasitics come from a session of their own, because with
# several corners loaded every view gets the slow clock-to-output. The constraints lose
# set_driving_cell, which would add the port driver's delay to every arc.
TILE_VIEWS_DIR := $(TILE)/views
tile_view_corner_slow := SS
tile_view_corner_typical := TT
tile_view_corner_fast := FF
TILE_VIEW_CORNERS := slow typical fast
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS_DIR)/ptr_tile,.lef .v .gds _func.sdc _shift.sdc \
	$(foreach corner,$(TILE_VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views-tile
views-tile: $(TILE_VIEW_FILES)

$(TILE)/view_logs/ptr_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS_DIR)/ptr_tile_%.lib $(TILE_VIEWS_DIR)/ptr_tile_%.spef: $(TILE)/final.odb $(TILE)/view_logs/ptr_tile_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(dir $@)
	VIEW_LIBS='$(call asap7_libs,$(tile_view_corner_$*),$(TILE_VT))' VIEW_DB=$(TILE)/final.odb \
	VIEW_SDC=$(TILE)/view_logs/ptr_tile_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	VIEW_SPEF=$(TILE_VIEWS_DIR)/ptr_tile_$*.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TILE)/view_logs/$*.log)

$(TILE_VIEWS_DIR)/ptr_tile.lef: $(TILE)/final.odb flow/scripts/abstract_view.tcl
	mkdir -p $(dir $@) $(TILE)/view_logs
	VIEW_DB=$(TILE)/final.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/scripts/abstract_view.tcl,$(TILE)/view_logs/abstract.log)

$(TILE_VIEWS_DIR)/ptr_tile.v: $(TILE)/final.odb
	mkdir -p $(dir $@)
	cp $(TILE)/final.v $@

$(TILE_VIEWS_DIR)/ptr_tile.gds: $(TILE)/final.odb
	mkdir -p $(dir $@)
	cp $(TILE)/final.gds $@

$(TILE_VIEWS_DIR)/ptr_tile_%.sdc: constraints/ptr_tile_%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# scan shift simulation
# Each chain is traced through the routed netlist for its length and inversions, then a
# random pattern is shifted through every chain at the shift period and read back. The
# kit ships RVT cell models only, so the other threshold voltages are copied from them at
# run time.
TILE_SCAN := $(TILE)/scan_sim

.PHONY: scan-sim-tile
scan-sim-tile: $(TILE_SCAN)/pass

$(TILE_SCAN)/cells.v: flow/scripts/cell_models.py
	mkdir -p $(dir $@)
	python3 flow/scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# $(call tile_scan_sim,netlist,folder)
define tile_scan_sim
mkdir -p $(2)
rm -f $(2)/pass
python3 flow/scripts/scan_chains.py $(1) --chains 4 --max-length 1000 --plusargs $(2)/chains.args
$(call simulate,ptr_tile_scan_tb,-nospecify --seed 1 $(TILE_SCAN)/cells.v $(1) tb/ptr_tile_scan_tb.sv,$$(cat $(2)/chains.args) +period_ns=5,$(2)/shift.log)
grep -A1 'bits read back' $(2)/shift.log
grep -q '^SCAN SHIFT PASS' $(2)/shift.log
touch $(2)/pass
endef

$(TILE_SCAN)/pass: $(TILE)/final.odb $(TILE_SCAN)/cells.v tb/ptr_tile_scan_tb.sv flow/scripts/scan_chains.py
	$(call tile_scan_sim,$(TILE)/final.v,$(TILE_SCAN))

# whole sign-off of the routed tile, with the project's own checks
.PHONY: signoff-tile
signoff-tile: scan-sim-tile vt-mix-tile views-tile
	signoff run signoff/ptr_tile.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_tile

# A release run gives SIGNOFF_RECORD=--record, so that runs/signoff.csv takes the figures of
# its whole runs.
SIGNOFF_RECORD ?=

# sign-off of every level
# Rebuilds each level from its sources to GDS, runs the project's own checks (four-state
# simulation, scan shift, Vt mix, flat timing) and the whole sign-off, tile before top,
# because the top's levels check needs the tile's own passing run. Then the leakage ECO of
# both levels and its sign-off in the same order, the metal-only ECO on it, the hand-off
# from the metal-ECO databases with the same checks on it, the metal ECO's sign-off, and
# the hand-off's timing against that sign-off.
.PHONY: signoff
signoff: four-state signoff-tile signoff-top signoff-eco handoff handoff-checks signoff-meco handoff-agreement crosstalk

# release
# The release bars of sign-off on the six configurations, tile before top, after make
# signoff has built and judged them.
RELEASE_CONFIGS := ptr_tile ptr_top ptr_tile_eco ptr_top_eco ptr_tile_meco ptr_top_meco
define release_runs
$(foreach config,$(RELEASE_CONFIGS),
signoff run signoff/$(config).toml --release -j $(THREADS) --out $(BUILD)/signoff/release/$(config))
endef

.PHONY: release
release:
	$(release_runs)

# continuous integration
# Function checks at both levels (coverage and mutants included), the four-state
# simulation, the model's own tests, the formal check of the trig weights and its failing
# case, the tile's flow through global placement with its
# equivalence proof, the early sign-off and the floorplan checks of both levels, and the
# model tests and function checks of the lock-hysteresis copy.
CI_JOBS ?= 7

.PHONY: ci model-test function-tile function-top
ci: model-test proof-trig-weights proof-trig-negative four-state function-tile function-top ci-tile early-tile check-tile-floorplan ci-top \
	model-test-meco function-tile-meco function-top-meco

model-test:
	python3 -m pytest -q tests/model

function-tile:
	signoff run signoff/ptr_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_function_tile

function-top:
	signoff run signoff/ptr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_function_top
include flow/eco/eco.mk
include flow/meco/patch.mk
include flow/meco/meco.mk
include flow/handoff/handoff.mk
include flow/handoff/crosstalk.mk
