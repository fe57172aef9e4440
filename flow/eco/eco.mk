# leakage recovery
# Cells off the clock network move to a higher threshold voltage by master swap on the
# closed routed database. The flavours share one footprint and pin shapes, so the wires
# stay as routed and only the GDS is streamed again.
ECO_SCRIPT := flow/eco/vt_swap.tcl

# The margins are held in the ECO's own session, whose extraction read the tile's setup
# 4 to 9 ps below sign-off's and its hold within 0.1 ps.
ECO_SETUP_MARGIN_PS := 5
ECO_HOLD_MARGIN_PS := 5

# $(call vt_swap,database,constraints,slow libraries,fast libraries,typical libraries,folder)
define vt_swap
mkdir -p $(6)
ECO_SLOW_LIBS='$(3)' ECO_FAST_LIBS='$(4)' ECO_TYPICAL_LIBS='$(5)' ECO_DB=$(1) ECO_SDC=$(2) \
ECO_SPEF=$(6)/eco.spef ECO_REPORT=$(6)/leakage.rpt ECO_OUT_DB=$(6)/eco.odb \
ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
$(call pnr_script,$(ECO_SCRIPT),$(6)/vt_swap.log)
cat $(6)/leakage.rpt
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
endef

# tile
TILE_ECO := $(TILE)/eco
TILE_ECO_LIBS = $(call asap7_libs,SS,$(TILE_VT)) \
	$(call asap7_libs,FF,$(TILE_VT)) \
	$(call asap7_libs,TT,$(TILE_VT))
TILE_ECO_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco-tile
eco-tile: $(TILE_ECO)/eco.odb

$(TILE_STAMPS)/eco: $(TILE)/final.odb FORCE
	$(call content_stamp,$@,$(TILE)/final.odb $(TILE_SDC) $(ECO_SCRIPT) flow/scripts/write_views.tcl,$(TILE_ECO_LIBS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(TILE_ECO_FLOW) $(value vt_swap) $(value eco_views) $(value eco_gds))

$(TILE_ECO)/eco.odb: $(TILE_STAMPS)/eco
	$(call vt_swap,$(TILE)/final.odb,$(TILE_SDC),$(call asap7_libs,SS,$(TILE_VT)),$(call asap7_libs,FF,$(TILE_VT)),$(call asap7_libs,TT,$(TILE_VT)),$(TILE_ECO))
	$(call eco_views,$(TILE_SLOW_LIBS),$(TILE_ECO))
	$(call eco_gds,$(TILE_ECO_FLOW),$(TILE_TOP),$(TILE_ECO))
	python3 flow/scripts/vt_mix.py $(TILE_ECO)/eco.v --slvt-max 35 --rvt-min 30

# views of the ECO tile
# The abstract is the closed tile's, since no pin or obstruction moved. The timing views
# are written again from the ECO database, a corner a session, like the tile's own.
TILE_ECO_VIEWS := $(TILE_ECO)/views
TILE_ECO_VIEW_FILES := $(addprefix $(TILE_ECO_VIEWS)/ptr_tile,.lef .v .gds \
	$(foreach corner,$(TILE_VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: eco-views-tile
eco-views-tile: $(TILE_ECO_VIEW_FILES)

$(TILE_ECO_VIEWS)/ptr_tile_%.lib $(TILE_ECO_VIEWS)/ptr_tile_%.spef: $(TILE_ECO)/eco.odb $(TILE)/view_logs/ptr_tile_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(TILE_ECO_VIEWS) $(TILE_ECO)/view_logs
	VIEW_LIBS='$(call asap7_libs,$(tile_view_corner_$*),$(TILE_VT))' VIEW_DB=$(TILE_ECO)/eco.odb \
	VIEW_SDC=$(TILE)/view_logs/ptr_tile_views.sdc VIEW_CORNER=$* VIEW_LIB=$(TILE_ECO_VIEWS)/ptr_tile_$*.lib \
	VIEW_SPEF=$(TILE_ECO_VIEWS)/ptr_tile_$*.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TILE_ECO)/view_logs/$*.log)

$(TILE_ECO_VIEWS)/ptr_tile.lef: $(TILE_VIEWS_DIR)/ptr_tile.lef
	mkdir -p $(dir $@)
	cp $< $@

$(TILE_ECO_VIEWS)/ptr_tile.v $(TILE_ECO_VIEWS)/ptr_tile.gds: $(TILE_ECO)/eco.odb
	mkdir -p $(dir $@)
	cp $(TILE_ECO)/eco$(suffix $@) $@

# top
# Only the top's own cells change. Its tiles are read through the ECO tile's views, and its
# GDS merges the ECO tile's.
TOP_ECO := $(TOP)/eco
top_eco_libs = $(call asap7_libs,$(1),$(TOP_VT)) $(TILE_ECO_VIEWS)/ptr_tile_$(2).lib $(SRAM_LIBS)
TOP_ECO_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) DONT_USE_CELLS='$(DONT_USE)' \
	TILE_VIEWS=$(abspath $(TILE_ECO_VIEWS))

.PHONY: eco-top
eco-top: $(TOP_ECO)/eco.odb

$(TOP_STAMPS)/eco: $(TOP)/final.odb $(TILE_ECO_VIEW_FILES) FORCE
	$(call content_stamp,$@,$(TOP)/final.odb $(TOP_SDC) $(TILE_ECO_VIEW_FILES) $(ECO_SCRIPT) flow/scripts/write_views.tcl,$(call top_eco_libs,SS,slow) $(call top_eco_libs,FF,fast) $(call top_eco_libs,TT,typical) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(TOP_ECO_FLOW) $(value vt_swap) $(value eco_views) $(value eco_gds))

$(TOP_ECO)/eco.odb: $(TOP_STAMPS)/eco
	$(call vt_swap,$(TOP)/final.odb,$(TOP_SDC),$(call top_eco_libs,SS,slow),$(call top_eco_libs,FF,fast),$(call top_eco_libs,TT,typical),$(TOP_ECO))
	$(call eco_views,$(call top_eco_libs,SS,slow),$(TOP_ECO))
	$(call eco_gds,$(TOP_ECO_FLOW),ptr_top,$(TOP_ECO))
	python3 flow/scripts/vt_mix.py $(TOP_ECO)/eco.v --slvt-max 35 --rvt-min 30

# sign-off of the ECO databases, tile before top
.PHONY: signoff-eco
signoff-eco: eco-tile eco-views-tile eco-top
	python3 flow/scripts/vt_mix.py $(TILE_ECO)/eco.v --slvt-max 35 --rvt-min 30
	python3 flow/scripts/vt_mix.py $(TOP_ECO)/eco.v --slvt-max 35 --rvt-min 30
	signoff run signoff/ptr_tile_eco.toml -j $(THREADS) --out $(BUILD)/signoff/ptr_tile_eco
	signoff run signoff/ptr_top_eco.toml -j $(THREADS) --out $(BUILD)/signoff/ptr_top_eco
