# patched design
# The patched copy changes only the tile's RTL. Its tile is built by the whole tile flow, the
# leakage-recovery ECO included, in the released outline and pin places, in a folder of its
# own (SOURCE=patched). The top's RTL and closed layout stay, and the top's leakage-recovery
# ECO is run again on that closed layout with the patched tile's views, so that its repairs
# answer the tile that it holds. The hand-off is taken from these two ECO databases.
TILE_PATCHED := $(GRADE_BUILD)/patched/ptr_tile
TILE_PATCHED_ECO := $(TILE_PATCHED)/eco
TILE_PATCHED_VIEWS := $(TILE_PATCHED_ECO)/views
TILE_PATCHED_VIEW_FILES := $(addprefix $(TILE_PATCHED_VIEWS)/ptr_tile,.lef .v .gds \
	$(foreach corner,$(TILE_VIEW_CORNERS),_$(corner).lib _$(corner).spef))
TOP_PATCHED := $(TOP)/patched

# tile
# The tile's own checks run in the same call: its equivalence with the copy's RTL at global
# placement, the scan shift simulation and the Vt mix of the closed tile.
PATCHED_TILE_TARGETS := $(TILE_PATCHED)/equivalence/pass $(TILE_PATCHED)/scan_sim/pass \
	vt-mix-tile eco-tile eco-views-tile

.PHONY: patched-tile
patched-tile: $(PATCHED)/source.done
	$(MAKE) --no-print-directory SOURCE=patched GRADE=$(GRADE) $(PATCHED_TILE_TARGETS)

# The rest is the main call's, since the tile's call builds these files itself.
ifeq ($(SOURCE),frozen)

# The files that the top and the hand-off read from the tile's call are held to their content,
# so that a call that leaves them as they were remakes nothing behind them.
PATCHED_TILE_OUTPUTS := $(TILE_PATCHED)/final.odb $(TILE_PATCHED)/final.def $(TILE_PATCHED_ECO)/eco.odb \
	$(TILE_PATCHED_ECO)/eco.def $(TILE_PATCHED_ECO)/parasitics.spef $(TILE_PATCHED_VIEW_FILES)

$(TILE_PATCHED)/stamps/outputs: patched-tile FORCE
	$(call content_stamp,$@,$(PATCHED_TILE_OUTPUTS),)

$(PATCHED_TILE_OUTPUTS): $(TILE_PATCHED)/stamps/outputs
	touch $@

# top
top_patched_libs = $(call asap7_libs,$(1),$(TOP_VT)) $(TILE_PATCHED_VIEWS)/ptr_tile_$(2).lib $(SRAM_LIBS)
TOP_PATCHED_LEFS = $(TILE_LEFS) $(TILE_PATCHED_VIEWS)/ptr_tile.lef $(SRAM_LEFS)
TOP_PATCHED_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) GRADE=$(GRADE) DONT_USE_CELLS='$(DONT_USE)' \
	TILE_VIEWS=$(abspath $(TILE_PATCHED_VIEWS))

.PHONY: patched-top
patched-top: $(TOP_PATCHED)/eco.odb

$(TOP_STAMPS)/patched: $(TOP)/final.odb $(TILE_PATCHED)/stamps/outputs FORCE
	$(call content_stamp,$@,$(TOP)/final.odb $(TOP_SDC) $(TILE_PATCHED_VIEW_FILES) $(ECO_SCRIPT) $(CROSSTALK_SCRIPT) flow/scripts/write_views.tcl flow/scripts/gds_clear_dates.py $(if $(TOP_FREEZE_WINDOW),flow/ptr_top/freeze_window.tcl),$(value freeze_window) $(TOP_FREEZE_WINDOW) $(TOP_FREEZE_SETUP_FLOOR_PS) $(TOP_FREEZE_HOLD_FLOOR_PS) $(TOP_FREEZE_LAUNCH_HOLD_FLOOR_PS) $(call top_patched_libs,SS,slow) $(call top_patched_libs,FF,fast) $(call top_patched_libs,TT,typical) $(TOP_SWAP_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(TOP_PATCHED_FLOW) $(TOP_KEPT_PARTS) $(TOP_CROSSTALK_OPTIONS) $(CROSSTALK_SETUP_MARGIN_PS) $(TOP_CROSSTALK_HOLD_MARGIN_PS) $(TOP_CROSSTALK_INPUT_HOLD_GUARD_PS) $(TOP_CROSSTALK_HOLD_OPTIONS) $(TOP_CROSSTALK_LOCK_CLOCK_TREE) $(CROSSTALK_SCAN_GUARD_PS) $(value vt_swap) $(value crosstalk_repair) $(value eco_views) $(value eco_gds))

$(TOP_PATCHED)/eco.odb: $(TOP_STAMPS)/patched $(TILE_ECO_VIEWS)/ptr_tile.lef
	python3 flow/scripts/compare_pins.py $(TILE_ECO_VIEWS)/ptr_tile.lef $(TILE_PATCHED_VIEWS)/ptr_tile.lef
	$(call vt_swap,$(TOP)/final.odb,$(TOP_SDC),$(call top_patched_libs,SS,slow),$(call top_patched_libs,FF,fast),$(call top_patched_libs,TT,typical),$(TOP_PATCHED),$(TOP_SWAP_SETUP_MARGIN_PS))
	$(call crosstalk_repair,$(TOP_SDC),$(call top_patched_libs,SS,slow),$(call top_patched_libs,FF,fast),$(call top_patched_libs,TT,typical),$(TOP_PATCHED),$(TOP_KEPT_PARTS),$(TOP_CROSSTALK_HOLD_MARGIN_PS),$(TOP_CROSSTALK_OPTIONS),$(TOP_CROSSTALK_INPUT_HOLD_GUARD_PS),$(TOP_CROSSTALK_HOLD_OPTIONS),$(TOP_CROSSTALK_LOCK_CLOCK_TREE))
	$(call freeze_window,$(TOP_PATCHED)/eco.odb,$(call top_patched_libs,SS,slow),$(call top_patched_libs,FF,fast),$(TOP_PATCHED)/freeze_window.log)
	$(call eco_views,$(call top_patched_libs,SS,slow),$(TOP_PATCHED))
	$(call eco_gds,$(TOP_PATCHED_FLOW),ptr_top,$(TOP_PATCHED))
	python3 flow/scripts/vt_mix.py $(TOP_PATCHED)/eco.v --slvt-max 35 --rvt-min 30

# views of the patched top, a corner a session, with the patched tile's views inside
TOP_PATCHED_VIEWS := $(TOP_PATCHED)/views
TOP_PATCHED_VIEW_FILES := $(addprefix $(TOP_PATCHED_VIEWS)/ptr_top,.lef .v .gds \
	$(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

.PHONY: patched-views-top
patched-views-top: $(TOP_PATCHED_VIEW_FILES)

$(TOP_PATCHED)/parasitics.spef: $(TOP_PATCHED)/eco.odb flow/scripts/extract_parasitics.tcl flow/scripts/spef_clear_date.py
	mkdir -p $(TOP_PATCHED)/view_logs
	$(call extract_spef,$(TOP_PATCHED)/eco.def,$(TOP_PATCHED_LEFS),$(call top_patched_libs,SS,slow),$@,$(TOP_PATCHED)/view_logs/extract.log)

$(TOP_PATCHED_VIEWS)/ptr_top_%.spef: $(TOP_PATCHED)/parasitics.spef
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_PATCHED_VIEWS)/ptr_top_%.lib: $(TOP_PATCHED)/eco.odb $(TOP_PATCHED)/parasitics.spef $(TOP)/view_logs/ptr_top_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(TOP_PATCHED_VIEWS) $(TOP_PATCHED)/view_logs
	VIEW_LIBS='$(call top_patched_libs,$(top_view_corner_$*),$*)' VIEW_DB=$(TOP_PATCHED)/eco.odb \
	VIEW_SDC=$(TOP)/view_logs/ptr_top_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	VIEW_PARASITICS=$(TOP_PATCHED)/parasitics.spef \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TOP_PATCHED)/view_logs/$*.log)

$(TOP_PATCHED_VIEWS)/ptr_top.lef: $(TOP_PATCHED)/eco.odb flow/scripts/abstract_view.tcl
	mkdir -p $(dir $@) $(TOP_PATCHED)/view_logs
	VIEW_DB=$(TOP_PATCHED)/eco.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/scripts/abstract_view.tcl,$(TOP_PATCHED)/view_logs/abstract.log)

$(TOP_PATCHED_VIEWS)/ptr_top.v $(TOP_PATCHED_VIEWS)/ptr_top.gds: $(TOP_PATCHED)/eco.odb
	mkdir -p $(dir $@)
	cp $(TOP_PATCHED)/eco$(suffix $@) $@

# hand-off sources
HANDOFF_TILE_DB := $(TILE_PATCHED_ECO)/eco.odb
HANDOFF_TILE_VIEWS := $(TILE_PATCHED_VIEWS)
HANDOFF_TILE_VIEW_FILES := $(TILE_PATCHED_VIEW_FILES)
HANDOFF_TOP_DB := $(TOP_PATCHED)/eco.odb
HANDOFF_TOP_VIEWS := $(TOP_PATCHED_VIEWS)
HANDOFF_TOP_LEFS = $(TOP_PATCHED_LEFS)
handoff_top_libs = $(call top_patched_libs,$(1),$(2))

# sign-off of the patched design: the closed tile, the ECO tile, then the ECO top
.PHONY: signoff-patched
signoff-patched: patched-tile patched-top patched-views-top four-state-patched
	python3 flow/scripts/vt_mix.py $(TOP_PATCHED)/eco.v --slvt-max 35 --rvt-min 30
	signoff run signoff/ptr_tile$(GRADE_SUFFIX)_patched.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_tile$(GRADE_SUFFIX)_patched
	signoff run signoff/ptr_tile$(GRADE_SUFFIX)_patched_eco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_tile$(GRADE_SUFFIX)_patched_eco
	signoff run signoff/ptr_top$(GRADE_SUFFIX)_patched_eco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_top$(GRADE_SUFFIX)_patched_eco

endif
