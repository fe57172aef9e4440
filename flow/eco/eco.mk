# leakage recovery and crosstalk repair
# Cells off the clock network move to a higher threshold voltage by master swap on the
# closed routed database. The flavours share one footprint and pin shapes, so the wires
# stay as routed. A repair with the router's coupling term in its timing then sizes up and
# buffers what switching neighbours slow down or hasten, and routes the changed nets again.
ECO_SCRIPT := flow/eco/vt_swap.tcl
CROSSTALK_SCRIPT := tools/crosstalk_repair.tcl

# The margins are held in the ECO's own session, whose extraction read the tile's setup
# 4 to 9 ps below sign-off's and its hold within 0.1 ps. The tile's swap keeps 15 ps of
# setup: with spare cells in release 1.3 and 5 ps kept, its crosstalk repair ended with the
# coupled setup at SS at -5.3 and -6.4 ps in two work builds, 20 ps below the plain reading.
TILE_SWAP_SETUP_MARGIN_PS := 15
TOP_SWAP_SETUP_MARGIN_PS := 5
ECO_HOLD_MARGIN_PS := 5

# $(call vt_swap,database,constraints,slow libraries,fast libraries,typical libraries,folder,setup margin)
define vt_swap
mkdir -p $(6)
ECO_SLOW_LIBS='$(3)' ECO_FAST_LIBS='$(4)' ECO_TYPICAL_LIBS='$(5)' ECO_DB=$(1) ECO_SDC=$(2) \
ECO_SPEF=$(6)/eco.spef ECO_REPORT=$(6)/leakage.rpt ECO_OUT_DB=$(6)/vt_swap.odb \
ECO_SETUP_MARGIN_PS=$(7) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
$(call pnr_script,$(ECO_SCRIPT),$(6)/vt_swap.log)
endef

# Margins and guard of the crosstalk repair. Both levels keep 5 ps of hold. Flat timing
# counts the top's port budgets from a reference about 23 ps earlier than the top's own, and
# with a 0 ps margin the hand-off's flat hold at FF missed by 0.8 ps on cr_freeze[2]. The
# scan guard comes from the flat hierarchy's coupled reading after a repair
# without it, in which functional paths through the scan ports missed setup by up to 67 ps.
CROSSTALK_SETUP_MARGIN_PS := 5
TILE_CROSSTALK_HOLD_MARGIN_PS := 5
TOP_CROSSTALK_HOLD_MARGIN_PS := 5
CROSSTALK_SCAN_GUARD_PS := 80

# Neither repair changes a threshold voltage. One that did raised the tile's leakage by a
# third, past its goal, and took the top's to 1.2999 mW against its goal of 1.30 mW (clean
# build of efa4f6b, SLVT 2.6%). The top keeps its setting that ends the router's noise
# cures (tools/top_global_place.tcl).
TILE_CROSSTALK_OPTIONS := -skip_vt_swap
TOP_CROSSTALK_OPTIONS := -skip_vt_swap

# Both levels pad only the hold ends that miss. The top's inputs are guarded by 20 ps: without
# a guard cr_freeze[1] missed sign-off's hold at FF by 8.6 ps, with 10 ps flat timing's hold
# at FF missed by 1.1 ps on cr_freeze[4], and with 30 ps, as in the routed hold repair,
# sign-off's setup at SS missed by 1.3 ps on cr_freeze[0] (work builds of release 1.3).
TILE_CROSSTALK_HOLD_OPTIONS := -hold_missed_only
TOP_CROSSTALK_HOLD_OPTIONS := -hold_missed_only
# The 1.125 GHz grade guards them by 30 ps: with 20 ps its flat timing read -0.7 ps of hold at
# FF on cr_freeze[4], 19 ps below the top's own reading, and its freeze window step takes
# back the setup that the padding costs.
TOP_CROSSTALK_INPUT_HOLD_GUARD_PS := $(if $(GRADE_SUFFIX),30,20)
# The tile's clock-tree cells are locked during its repair, whose legalization moved two of
# them in a work build, which the frozen clock tree fails. The top's stayed in place.
TILE_CROSSTALK_LOCK_CLOCK_TREE := 1
TOP_CROSSTALK_LOCK_CLOCK_TREE := 0
TOP_KEPT_PARTS := -noise_cures 0

# $(call crosstalk_repair,constraints,slow libraries,fast libraries,typical libraries,folder,parts kept,hold margin,options,input hold guard,hold options,clock tree locked)
define crosstalk_repair
ECO_SLOW_LIBS='$(2)' ECO_FAST_LIBS='$(3)' ECO_TYPICAL_LIBS='$(4)' ECO_DB=$(5)/vt_swap.odb ECO_SDC=$(1) \
ECO_OUT_DB=$(5)/eco.odb ECO_REPORT=$(5)/leakage.rpt ECO_POWER=$(5)/power_crosstalk.json ECO_KEPT_PARTS='$(6)' \
ECO_SCAN_GUARD_PS=$(CROSSTALK_SCAN_GUARD_PS) ECO_REPAIR_OPTIONS='$(8)' ECO_INPUT_HOLD_GUARD_PS=$(9) ECO_HOLD_OPTIONS='$(10)' ECO_LOCK_CLOCK_TREE=$(11) \
ECO_SETUP_MARGIN_PS=$(CROSSTALK_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(7) \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
$(call pnr_script,$(CROSSTALK_SCRIPT),$(5)/crosstalk_repair.log)
grep '^crosstalk repair' $(5)/crosstalk_repair.log
cat $(5)/leakage.rpt
endef

# $(call eco_views,libraries,folder): DEF and netlist of the ECO database
define eco_views
VIEW_LIBS='$(1)' VIEW_DB=$(2)/eco.odb VIEW_DEF=$(2)/eco.def VIEW_NETLIST=$(2)/eco.v \
$(call pnr_script,flow/scripts/write_views.tcl,$(2)/views.log)
endef

# $(call eco_gds,flow command,design,folder): the flow's own GDS merge on the ECO's DEF
define eco_gds
rm -rf $(3)/orfs
mkdir -p $(3)/orfs/results/asap7/$(2)/base $(3)/orfs/logs/asap7/$(2)/base
cp $(3)/eco.def $(3)/orfs/results/asap7/$(2)/base/6_final.def
$(1) WORK_HOME=$(abspath $(3))/orfs do-gds > $(3)/gds.log 2>&1 || { tail -20 $(3)/gds.log; exit 1; }
cp $(3)/orfs/results/asap7/$(2)/base/6_final.gds $(3)/eco.gds
python3 flow/scripts/gds_clear_dates.py $(3)/eco.gds
endef

# tile
TILE_ECO := $(TILE)/eco
TILE_ECO_LIBS = $(call asap7_libs,SS,$(TILE_VT)) \
	$(call asap7_libs,FF,$(TILE_VT)) \
	$(call asap7_libs,TT,$(TILE_VT))
TILE_ECO_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) GRADE=$(GRADE) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco-tile
eco-tile: $(TILE_ECO)/eco.odb

$(TILE_STAMPS)/eco: $(TILE)/final.odb FORCE
	$(call content_stamp,$@,$(TILE)/final.odb $(TILE_SDC) $(ECO_SCRIPT) $(CROSSTALK_SCRIPT) flow/scripts/write_views.tcl flow/scripts/gds_clear_dates.py,$(TILE_ECO_LIBS) $(TILE_SWAP_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(TILE_ECO_FLOW) $(TILE_CROSSTALK_OPTIONS) $(CROSSTALK_SETUP_MARGIN_PS) $(TILE_CROSSTALK_HOLD_MARGIN_PS) $(TILE_CROSSTALK_HOLD_OPTIONS) $(TILE_CROSSTALK_LOCK_CLOCK_TREE) $(CROSSTALK_SCAN_GUARD_PS) $(value vt_swap) $(value crosstalk_repair) $(value eco_views) $(value eco_gds))

$(TILE_ECO)/eco.odb: $(TILE_STAMPS)/eco
	$(call vt_swap,$(TILE)/final.odb,$(TILE_SDC),$(call asap7_libs,SS,$(TILE_VT)),$(call asap7_libs,FF,$(TILE_VT)),$(call asap7_libs,TT,$(TILE_VT)),$(TILE_ECO),$(TILE_SWAP_SETUP_MARGIN_PS))
	$(call crosstalk_repair,$(TILE_SDC),$(call asap7_libs,SS,$(TILE_VT)),$(call asap7_libs,FF,$(TILE_VT)),$(call asap7_libs,TT,$(TILE_VT)),$(TILE_ECO),,$(TILE_CROSSTALK_HOLD_MARGIN_PS),$(TILE_CROSSTALK_OPTIONS),0,$(TILE_CROSSTALK_HOLD_OPTIONS),$(TILE_CROSSTALK_LOCK_CLOCK_TREE))
	$(call eco_views,$(TILE_SLOW_LIBS),$(TILE_ECO))
	$(call eco_gds,$(TILE_ECO_FLOW),$(TILE_TOP),$(TILE_ECO))
	python3 flow/scripts/vt_mix.py $(TILE_ECO)/eco.v --slvt-max 35 --rvt-min 30

# parasitics of the hand-off
# Taken from a DEF by OpenROAD's extractor, as sign-off takes them. The router's own
# extraction read the ECO tile's setup 4 ps below sign-off's, so the views and the hand-off
# constraints are written against these. The kit has one set of rules, so every corner gets
# the same parasitics. The header's date is emptied, so that two builds of one layout give
# the same file.
# $(call extract_spef,def,abstracts,libraries,parasitics,log)
define extract_spef
EXTRACT_DEF=$(1) EXTRACT_LEFS='$(2)' EXTRACT_LIBS='$(3)' EXTRACT_SPEF=$(4) \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
openroad -no_init -threads $(THREADS) -exit flow/scripts/extract_parasitics.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
python3 flow/scripts/spef_clear_date.py $(4)
endef

# views of the ECO tile
# Written from the ECO database like the closed tile's, each timing view in a session of
# its own.
TILE_ECO_VIEWS := $(TILE_ECO)/views
TILE_ECO_VIEW_FILES := $(addprefix $(TILE_ECO_VIEWS)/ptr_tile,.lef .v .gds \
	$(foreach corner,$(TILE_VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: eco-views-tile
eco-views-tile: $(TILE_ECO_VIEW_FILES)

$(TILE_ECO)/parasitics.spef: $(TILE_ECO)/eco.odb flow/scripts/extract_parasitics.tcl flow/scripts/spef_clear_date.py
	mkdir -p $(TILE_ECO)/view_logs
	$(call extract_spef,$(TILE_ECO)/eco.def,$(TILE_LEFS),$(TILE_SLOW_LIBS),$@,$(TILE_ECO)/view_logs/extract.log)

$(TILE_ECO_VIEWS)/ptr_tile_%.spef: $(TILE_ECO)/parasitics.spef
	mkdir -p $(dir $@)
	cp $< $@

$(TILE_ECO_VIEWS)/ptr_tile_%.lib: $(TILE_ECO)/eco.odb $(TILE_ECO)/parasitics.spef $(TILE)/view_logs/ptr_tile_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(TILE_ECO_VIEWS) $(TILE_ECO)/view_logs
	VIEW_LIBS='$(call asap7_libs,$(tile_view_corner_$*),$(TILE_VT))' VIEW_DB=$(TILE_ECO)/eco.odb \
	VIEW_SDC=$(TILE)/view_logs/ptr_tile_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	VIEW_PARASITICS=$(TILE_ECO)/parasitics.spef \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TILE_ECO)/view_logs/$*.log)

$(TILE_ECO_VIEWS)/ptr_tile.lef: $(TILE_ECO)/eco.odb flow/scripts/abstract_view.tcl
	mkdir -p $(dir $@) $(TILE_ECO)/view_logs
	VIEW_DB=$(TILE_ECO)/eco.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/scripts/abstract_view.tcl,$(TILE_ECO)/view_logs/abstract.log)

$(TILE_ECO_VIEWS)/ptr_tile.v $(TILE_ECO_VIEWS)/ptr_tile.gds: $(TILE_ECO)/eco.odb
	mkdir -p $(dir $@)
	cp $(TILE_ECO)/eco$(suffix $@) $@

# top
# Only the top's own cells change. Its tiles are read through the ECO tile's views, and its
# GDS merges the ECO tile's.
TOP_ECO := $(TOP)/eco
top_eco_libs = $(call asap7_libs,$(1),$(TOP_VT)) $(TILE_ECO_VIEWS)/ptr_tile_$(2).lib $(SRAM_LIBS)
TOP_ECO_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) GRADE=$(GRADE) DONT_USE_CELLS='$(DONT_USE)' \
	TILE_VIEWS=$(abspath $(TILE_ECO_VIEWS))

.PHONY: eco-top
eco-top: $(TOP_ECO)/eco.odb

$(TOP_STAMPS)/eco: $(TOP)/final.odb $(TILE_ECO_VIEW_FILES) FORCE
	$(call content_stamp,$@,$(TOP)/final.odb $(TOP_SDC) $(TILE_ECO_VIEW_FILES) $(ECO_SCRIPT) $(CROSSTALK_SCRIPT) flow/scripts/write_views.tcl flow/scripts/gds_clear_dates.py $(if $(TOP_FREEZE_WINDOW),flow/ptr_top/freeze_window.tcl),$(value freeze_window) $(TOP_FREEZE_WINDOW) $(TOP_FREEZE_SETUP_FLOOR_PS) $(TOP_FREEZE_HOLD_FLOOR_PS) $(TOP_FREEZE_LAUNCH_HOLD_FLOOR_PS) $(call top_eco_libs,SS,slow) $(call top_eco_libs,FF,fast) $(call top_eco_libs,TT,typical) $(TOP_SWAP_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(TOP_ECO_FLOW) $(TOP_KEPT_PARTS) $(TOP_CROSSTALK_OPTIONS) $(CROSSTALK_SETUP_MARGIN_PS) $(TOP_CROSSTALK_HOLD_MARGIN_PS) $(TOP_CROSSTALK_INPUT_HOLD_GUARD_PS) $(TOP_CROSSTALK_HOLD_OPTIONS) $(TOP_CROSSTALK_LOCK_CLOCK_TREE) $(CROSSTALK_SCAN_GUARD_PS) $(value vt_swap) $(value crosstalk_repair) $(value eco_views) $(value eco_gds))

$(TOP_ECO)/eco.odb: $(TOP_STAMPS)/eco
	$(call vt_swap,$(TOP)/final.odb,$(TOP_SDC),$(call top_eco_libs,SS,slow),$(call top_eco_libs,FF,fast),$(call top_eco_libs,TT,typical),$(TOP_ECO),$(TOP_SWAP_SETUP_MARGIN_PS))
	$(call crosstalk_repair,$(TOP_SDC),$(call top_eco_libs,SS,slow),$(call top_eco_libs,FF,fast),$(call top_eco_libs,TT,typical),$(TOP_ECO),$(TOP_KEPT_PARTS),$(TOP_CROSSTALK_HOLD_MARGIN_PS),$(TOP_CROSSTALK_OPTIONS),$(TOP_CROSSTALK_INPUT_HOLD_GUARD_PS),$(TOP_CROSSTALK_HOLD_OPTIONS),$(TOP_CROSSTALK_LOCK_CLOCK_TREE))
	$(call freeze_window,$(TOP_ECO)/eco.odb,$(call top_eco_libs,SS,slow),$(call top_eco_libs,FF,fast),$(TOP_ECO)/freeze_window.log)
	$(call eco_views,$(call top_eco_libs,SS,slow),$(TOP_ECO))
	$(call eco_gds,$(TOP_ECO_FLOW),ptr_top,$(TOP_ECO))
	python3 flow/scripts/vt_mix.py $(TOP_ECO)/eco.v --slvt-max 35 --rvt-min 30

# views of the ECO top
# The top's timing views are written with the ECO tile's inside, a corner a session.
TOP_ECO_VIEWS := $(TOP_ECO)/views
TOP_ECO_VIEW_FILES := $(addprefix $(TOP_ECO_VIEWS)/ptr_top,.lef .v .gds \
	$(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))
TOP_ECO_LEFS = $(TILE_LEFS) $(TILE_ECO_VIEWS)/ptr_tile.lef $(SRAM_LEFS)

.PHONY: eco-views-top
eco-views-top: $(TOP_ECO_VIEW_FILES)

$(TOP_ECO)/parasitics.spef: $(TOP_ECO)/eco.odb $(TILE_ECO_VIEWS)/ptr_tile.lef flow/scripts/extract_parasitics.tcl flow/scripts/spef_clear_date.py
	mkdir -p $(TOP_ECO)/view_logs
	$(call extract_spef,$(TOP_ECO)/eco.def,$(TOP_ECO_LEFS),$(call top_eco_libs,SS,slow),$@,$(TOP_ECO)/view_logs/extract.log)

$(TOP_ECO_VIEWS)/ptr_top_%.spef: $(TOP_ECO)/parasitics.spef
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_ECO_VIEWS)/ptr_top_%.lib: $(TOP_ECO)/eco.odb $(TOP_ECO)/parasitics.spef $(TOP)/view_logs/ptr_top_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(TOP_ECO_VIEWS) $(TOP_ECO)/view_logs
	VIEW_LIBS='$(call top_eco_libs,$(top_view_corner_$*),$*)' VIEW_DB=$(TOP_ECO)/eco.odb \
	VIEW_SDC=$(TOP)/view_logs/ptr_top_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	VIEW_PARASITICS=$(TOP_ECO)/parasitics.spef \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TOP_ECO)/view_logs/$*.log)

$(TOP_ECO_VIEWS)/ptr_top.lef: $(TOP_ECO)/eco.odb flow/scripts/abstract_view.tcl
	mkdir -p $(dir $@) $(TOP_ECO)/view_logs
	VIEW_DB=$(TOP_ECO)/eco.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/scripts/abstract_view.tcl,$(TOP_ECO)/view_logs/abstract.log)

$(TOP_ECO_VIEWS)/ptr_top.v $(TOP_ECO_VIEWS)/ptr_top.gds: $(TOP_ECO)/eco.odb
	mkdir -p $(dir $@)
	cp $(TOP_ECO)/eco$(suffix $@) $@

# sign-off of the ECO databases, tile before top
.PHONY: signoff-eco
signoff-eco: eco-tile eco-views-tile eco-top
	python3 flow/scripts/vt_mix.py $(TILE_ECO)/eco.v --slvt-max 35 --rvt-min 30
	python3 flow/scripts/vt_mix.py $(TOP_ECO)/eco.v --slvt-max 35 --rvt-min 30
	signoff run signoff/ptr_tile$(GRADE_SUFFIX)_eco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_tile$(GRADE_SUFFIX)_eco
	signoff run signoff/ptr_top$(GRADE_SUFFIX)_eco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_top$(GRADE_SUFFIX)_eco
