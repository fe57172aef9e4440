# metal-only ECO
# The Makefile no longer includes this file: the patched design is built by the flow of
# flow/patched. It runs at commit ddd1be5.
# The lock hysteresis of release 1.3 is made on the tile's leakage-ECO database with its
# spare cells, and the base layers stay as they are. The top's own layout does not change.
# It is timed, checked and merged with the changed tile.
TILE_MECO := $(TILE)/meco
TOP_MECO := $(TOP)/meco

# tile
TILE_MECO_RTL = $(MECO_SOURCE)/rtl/common/ptr_clock_gate.sv $(sort $(wildcard $(MECO_SOURCE)/rtl/tile/*.sv))

# spare masters
# The gates of the tile's spare cluster, from its config without the counts and the flop.
tile_spare_cluster := $(shell sed -n '/^export SPARE_CLUSTER/,/[^\\]$$/p' $(TILE_CONFIG))
TILE_SPARE_MASTERS := $(filter-out DFF%,$(filter %_ASAP7_75t_R,$(tile_spare_cluster)))

# New nets start with the prefix. A layout net feeds the cone only with the cut slack (ps,
# setup at SS) for its added load and wire. The load also slows the net's slew into the other
# paths that it feeds: at 60 ps a bit of the error level with 71 ps of slack was tapped, and
# the error filter's adder behind it lost 4.9 ps. A gate's spare lies within the reach (um, x
# plus y) of its place, two cluster pitches. A master that runs short is barred and the cone
# is mapped again, and spares at router violations or without pin access are passed over, in
# up to the rounds. The tile's worst setup at SS and hold at FF may fall by the margin (ps) at
# most.
TILE_MECO_PREFIX := eco_lock_
TILE_MECO_CUT_SLACK := 100
TILE_MECO_REACH := 26
TILE_MECO_ROUNDS := 4
TILE_MECO_LAYERS := M2-M6
TILE_MECO_MARGIN := 5
TILE_MECO_CONE = python3 flow/meco/changed_cone.py --liberty $(TILE_SLOW_LIBS) \
	--patched $(TILE_MECO)/synth/ptr_tile.v --ignore 'port scan_out*'

# $(call meco_timing,label,database,settings): the tile's worst slacks, and with TIMING_CONE
# the changed registers' inputs, at SS and FF
define meco_timing
TIMING_SLOW_LIBS='$(TILE_SLOW_LIBS)' TIMING_FAST_LIBS='$(TILE_FAST_LIBS)' TIMING_DB=$(2) \
TIMING_SDC=$(TILE_SDC) TIMING_LABEL=$(1) $(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
$(call pnr_script,flow/meco/eco_timing.tcl,$(TILE_MECO)/logs/timing_$(1).log)
grep '^eco timing' $(TILE_MECO)/logs/timing_$(1).log
endef

# $(call meco_rounds,cone,module,port map,slacks,folder): maps the cone onto the spares, binds
# it, moves the dead gates' inputs to the tie nets and makes the edit. A master that runs short
# is barred from the next mapping, and spares at which the router left a violation are passed
# over by the next binding.
define meco_rounds
: > $(5)/barred.txt; : > $(5)/avoided.txt; rm -f $(5)/edit.odb; \
for round in $(shell seq $(TILE_MECO_ROUNDS)); do \
	echo "round $$round, barred:" $$(cat $(5)/barred.txt) ", passed over:" $$(cat $(5)/avoided.txt); \
	$(call spare_map,$(1),$(2),$(call asap7_libs,SS,RVT),$(TILE_SPARE_MASTERS),$(5)/mapped_$$round.v,$(5)/logs/spare_map_$$round.log,$$(cat $(5)/barred.txt)); \
	status=0; \
	python3 flow/meco/bind_spares.py --def $(TILE_ECO)/eco.def --lef $(TILE_LEFS) --liberty $(call asap7_libs,SS,RVT) \
		--cone $(3) --mapped $(5)/mapped_$$round.v $(if $(4),--slack $(4)) --reach $(TILE_MECO_REACH) \
		--prefix $(TILE_MECO_PREFIX) --avoid $(5)/avoided.txt --short $(5)/short.txt \
		--binding $(5)/binding.txt > $(5)/binding.rpt 2>&1 || status=$$?; \
	cat $(5)/binding.rpt; \
	if [ $$status -eq 3 ]; then cat $(5)/short.txt >> $(5)/barred.txt; continue; fi; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	python3 flow/meco/dead_logic.py --def $(TILE_ECO)/eco.def --lef $(TILE_LEFS) --liberty $(TILE_SLOW_LIBS) \
		--binding $(5)/binding.txt --out $(5)/dead.txt > $(5)/dead.rpt || exit 1; \
	cat $(5)/dead.rpt; \
	( MECO_LIBS='$(TILE_SLOW_LIBS)' MECO_DB=$(TILE_ECO)/eco.odb MECO_BINDING='$(5)/binding.txt $(5)/dead.txt' \
	MECO_LAYERS=$(TILE_MECO_LAYERS) MECO_OUT_DB=$(5)/edit.odb MECO_NETS=$(5)/changed_nets.txt \
	MECO_AVOIDED=$(5)/avoided.txt MECO_WIRING_CHECK='$(PNR_WIRING_CHECK)' MECO_DRC_BEFORE=$(5)/drc_before.rpt MECO_DRC=$(5)/drc.rpt \
	$(call pnr_script,flow/meco/metal_eco.tcl,$(5)/logs/metal_eco_$$round.log) ) || { \
		spare=$$(sed -n 's|.*No access point for \(spare_[^/ ]*\)/.*|\1|p' $(5)/logs/metal_eco_$$round.log | head -1); \
		if [ -z "$$spare" ]; then exit 1; fi; \
		echo "$$spare" >> $(5)/avoided.txt; \
		echo "metal eco: no pin access at $$spare, which the next binding passes over"; continue; }; \
	grep '^metal eco' $(5)/logs/metal_eco_$$round.log; \
	if [ -f $(5)/edit.odb ]; then break; fi; \
done; \
if [ ! -f $(5)/edit.odb ]; then echo "error: no round of $(TILE_MECO_ROUNDS) gave an edit on the spares"; exit 1; fi
endef

.PHONY: meco-tile
meco-tile: $(TILE_MECO)/meco.odb

$(TILE_STAMPS)/meco: $(TILE_ECO)/eco.odb $(MECO)/source.done FORCE
	$(call content_stamp,$@,$(TILE_ECO)/eco.odb $(MECO_PATCH) $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) tools/synth.tcl tools/spare_map.tcl $(sort $(wildcard flow/meco/*.py flow/meco/*.tcl)) flow/scripts/write_views.tcl flow/scripts/vt_mix.py flow/scripts/gds_clear_dates.py,$(TILE_SLOW_LIBS) $(TILE_FAST_LIBS) $(DONT_USE) $(TILE_SPARE_MASTERS) $(TILE_MECO_PREFIX) $(TILE_MECO_CUT_SLACK) $(TILE_MECO_REACH) $(TILE_MECO_ROUNDS) $(TILE_MECO_LAYERS) $(TILE_MECO_MARGIN) $(value synthesize) $(value spare_map) $(value meco_rounds) $(value meco_timing) $(value meco_gds) $(TILE_ECO_FLOW))

$(TILE_MECO)/meco.odb: $(TILE_STAMPS)/meco
	rm -rf $(TILE_MECO)
	mkdir -p $(TILE_MECO)/logs

	# patched netlist and the base's slacks
	$(call synthesize,$(TILE_TOP),$(TILE_MECO)/synth/ptr_tile.v,$(TILE_SDC),$(TILE_MECO_RTL),$(TILE_SLOW_LIBS),$(DONT_USE),$(TILE_MECO)/synth/stages,$(TILE_MECO)/logs/synth.log)
	$(call meco_timing,base,$(TILE_ECO)/eco.odb,TIMING_SLACKS=$(TILE_MECO)/slack.txt TIMING_FIGURES=$(TILE_MECO)/base_timing.txt)

	# changed cone, and its edit in rounds
	$(TILE_MECO_CONE) --base $(TILE_ECO)/eco.v --def $(TILE_ECO)/eco.def --module $(TILE_MECO_PREFIX)cone \
		--slack $(TILE_MECO)/slack.txt --cut-slack $(TILE_MECO_CUT_SLACK) \
		--cone $(TILE_MECO)/cone.v --map $(TILE_MECO)/cone.json > $(TILE_MECO)/cone.rpt
	grep -v '^  cut:' $(TILE_MECO)/cone.rpt
	$(call meco_timing,before,$(TILE_ECO)/eco.odb,TIMING_CONE=$(TILE_MECO)/cone.json)
	$(call meco_rounds,$(TILE_MECO)/cone.v,$(TILE_MECO_PREFIX)cone,$(TILE_MECO)/cone.json,$(TILE_MECO)/slack.txt,$(TILE_MECO))
	VIEW_LIBS='$(TILE_SLOW_LIBS)' VIEW_DB=$(TILE_MECO)/edit.odb VIEW_DEF=$(TILE_MECO)/meco.def \
	VIEW_NETLIST=$(TILE_MECO)/meco.v \
	$(call pnr_script,flow/scripts/write_views.tcl,$(TILE_MECO)/logs/views.log)

	# checks: only the changed nets differ, the patched function, and the timing
	python3 flow/meco/route_diff.py $(TILE_ECO)/eco.def $(TILE_MECO)/meco.def \
		--changed $(TILE_MECO)/changed_nets.txt | tee $(TILE_MECO)/route_diff.rpt
	$(TILE_MECO_CONE) --base $(TILE_MECO)/meco.v --check | tee $(TILE_MECO)/check.rpt
	$(call meco_timing,after,$(TILE_MECO)/edit.odb,TIMING_CONE=$(TILE_MECO)/cone.json TIMING_SLACKS=$(TILE_MECO)/slack_after.txt \
		TIMING_BASE=$(TILE_MECO)/base_timing.txt TIMING_MARGIN=$(TILE_MECO_MARGIN))
	python3 flow/scripts/vt_mix.py $(TILE_MECO)/meco.v --slvt-max 35 --rvt-min 30
	$(call meco_gds,$(TILE_ECO_FLOW),$(TILE_TOP),$(TILE_MECO))
	mv $(TILE_MECO)/edit.odb $@

# views of the changed tile
# Written like the leakage ECO's, each timing view in a session of its own.
TILE_MECO_VIEWS := $(TILE_MECO)/views
TILE_MECO_VIEW_FILES := $(addprefix $(TILE_MECO_VIEWS)/ptr_tile,.lef .v .gds \
	$(foreach corner,$(TILE_VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: meco-views-tile
meco-views-tile: $(TILE_MECO_VIEW_FILES)

$(TILE_MECO)/parasitics.spef: $(TILE_MECO)/meco.odb flow/scripts/extract_parasitics.tcl flow/scripts/spef_clear_date.py
	mkdir -p $(TILE_MECO)/view_logs
	$(call extract_spef,$(TILE_MECO)/meco.def,$(TILE_LEFS),$(TILE_SLOW_LIBS),$@,$(TILE_MECO)/view_logs/extract.log)

$(TILE_MECO_VIEWS)/ptr_tile_%.spef: $(TILE_MECO)/parasitics.spef
	mkdir -p $(dir $@)
	cp $< $@

$(TILE_MECO_VIEWS)/ptr_tile_%.lib: $(TILE_MECO)/meco.odb $(TILE_MECO)/parasitics.spef $(TILE)/view_logs/ptr_tile_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(TILE_MECO_VIEWS) $(TILE_MECO)/view_logs
	VIEW_LIBS='$(call asap7_libs,$(tile_view_corner_$*),$(TILE_VT))' VIEW_DB=$(TILE_MECO)/meco.odb \
	VIEW_SDC=$(TILE)/view_logs/ptr_tile_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	VIEW_PARASITICS=$(TILE_MECO)/parasitics.spef \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TILE_MECO)/view_logs/$*.log)

$(TILE_MECO_VIEWS)/ptr_tile.lef: $(TILE_MECO)/meco.odb flow/scripts/abstract_view.tcl
	mkdir -p $(dir $@) $(TILE_MECO)/view_logs
	VIEW_DB=$(TILE_MECO)/meco.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/scripts/abstract_view.tcl,$(TILE_MECO)/view_logs/abstract.log)

$(TILE_MECO_VIEWS)/ptr_tile.v $(TILE_MECO_VIEWS)/ptr_tile.gds: $(TILE_MECO)/meco.odb
	mkdir -p $(dir $@)
	cp $(TILE_MECO)/meco$(suffix $@) $@

# top
# The leakage-ECO top's database, DEF and netlist stand as they are. Its GDS is merged
# again with the changed tile's, and its timing views are written with that tile's views
# inside. Its parasitics are the leakage ECO's, because no wire of it changed.
top_meco_libs = $(call asap7_libs,$(1),$(TOP_VT)) $(TILE_MECO_VIEWS)/ptr_tile_$(2).lib $(SRAM_LIBS)
TOP_MECO_LEFS = $(TILE_LEFS) $(TILE_MECO_VIEWS)/ptr_tile.lef $(SRAM_LEFS)
TOP_MECO_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) GRADE=$(GRADE) DONT_USE_CELLS='$(DONT_USE)' \
	TILE_VIEWS=$(abspath $(TILE_MECO_VIEWS))

.PHONY: meco-top
meco-top: $(TOP_MECO)/meco.odb

$(TOP_STAMPS)/meco: $(TOP_ECO)/eco.odb $(TOP_ECO)/parasitics.spef $(TILE_MECO_VIEW_FILES) FORCE
	$(call content_stamp,$@,$(TOP_ECO)/eco.odb $(TOP_ECO)/eco.def $(TOP_ECO)/eco.v $(TOP_ECO)/parasitics.spef $(TILE_MECO_VIEW_FILES) flow/scripts/gds_clear_dates.py,$(TOP_MECO_FLOW) $(value meco_gds))

# $(call meco_gds,flow command,design,folder): the flow's own GDS merge on the DEF
define meco_gds
rm -rf $(3)/orfs
mkdir -p $(3)/orfs/results/asap7/$(2)/base $(3)/orfs/logs/asap7/$(2)/base
cp $(3)/meco.def $(3)/orfs/results/asap7/$(2)/base/6_final.def
$(1) WORK_HOME=$(abspath $(3))/orfs do-gds > $(3)/gds.log 2>&1 || { tail -20 $(3)/gds.log; exit 1; }
cp $(3)/orfs/results/asap7/$(2)/base/6_final.gds $(3)/meco.gds
python3 flow/scripts/gds_clear_dates.py $(3)/meco.gds
endef

$(TOP_MECO)/meco.odb: $(TOP_STAMPS)/meco
	mkdir -p $(TOP_MECO)
	cp $(TOP_ECO)/eco.def $(TOP_MECO)/meco.def
	cp $(TOP_ECO)/eco.v $(TOP_MECO)/meco.v
	cp $(TOP_ECO)/parasitics.spef $(TOP_MECO)/parasitics.spef
	$(call meco_gds,$(TOP_MECO_FLOW),ptr_top,$(TOP_MECO))
	cp $(TOP_ECO)/eco.odb $@

$(TOP_MECO)/parasitics.spef: $(TOP_MECO)/meco.odb
	test -f $@

# views of the top
TOP_MECO_VIEWS := $(TOP_MECO)/views
TOP_MECO_VIEW_FILES := $(addprefix $(TOP_MECO_VIEWS)/ptr_top,.lef .v .gds \
	$(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

.PHONY: meco-views-top
meco-views-top: $(TOP_MECO_VIEW_FILES)

$(TOP_MECO_VIEWS)/ptr_top_%.spef: $(TOP_MECO)/meco.odb
	mkdir -p $(dir $@)
	cp $(TOP_MECO)/parasitics.spef $@

$(TOP_MECO_VIEWS)/ptr_top_%.lib: $(TOP_MECO)/meco.odb $(TOP)/view_logs/ptr_top_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(TOP_MECO_VIEWS) $(TOP_MECO)/view_logs
	VIEW_LIBS='$(call top_meco_libs,$(top_view_corner_$*),$*)' VIEW_DB=$(TOP_MECO)/meco.odb \
	VIEW_SDC=$(TOP)/view_logs/ptr_top_views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	VIEW_PARASITICS=$(TOP_MECO)/parasitics.spef \
	$(call pnr_script,flow/scripts/timing_view.tcl,$(TOP_MECO)/view_logs/$*.log)

$(TOP_MECO_VIEWS)/ptr_top.lef: $(TOP_MECO)/meco.odb flow/scripts/abstract_view.tcl
	mkdir -p $(dir $@) $(TOP_MECO)/view_logs
	VIEW_DB=$(TOP_MECO)/meco.odb VIEW_LEF=$@ \
	$(call pnr_script,flow/scripts/abstract_view.tcl,$(TOP_MECO)/view_logs/abstract.log)

$(TOP_MECO_VIEWS)/ptr_top.v $(TOP_MECO_VIEWS)/ptr_top.gds: $(TOP_MECO)/meco.odb
	mkdir -p $(dir $@)
	cp $(TOP_MECO)/meco$(suffix $@) $@

# sign-off of the metal-ECO databases, tile before top
.PHONY: signoff-meco
signoff-meco: meco-tile meco-views-tile meco-top meco-views-top four-state-meco
	python3 flow/scripts/vt_mix.py $(TILE_MECO)/meco.v --slvt-max 35 --rvt-min 30
	python3 flow/scripts/vt_mix.py $(TOP_MECO)/meco.v --slvt-max 35 --rvt-min 30
	signoff run signoff/ptr_tile$(GRADE_SUFFIX)_meco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_tile$(GRADE_SUFFIX)_meco
	signoff run signoff/ptr_top$(GRADE_SUFFIX)_meco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ptr_top$(GRADE_SUFFIX)_meco

# spare reach
# The case is a parity of sixteen register outputs beside the lock register. It maps onto
# fifteen XOR gates, then with XOR barred onto XNOR gates, then onto and-or gates, and the
# clusters within the reach of that place hold too few of each, so every round of the tile's
# metal-only ECO must stop at the binding and the stage must fail.
SPARE_REACH_CASE := tests/cases/spare_reach
SPARE_REACH := $(TILE)/spare_reach

.PHONY: spare-reach-test
spare-reach-test: $(TILE)/eco/eco.odb
	rm -rf $(SPARE_REACH) && mkdir -p $(SPARE_REACH)/logs
	if ( $(call meco_rounds,$(SPARE_REACH_CASE)/parity.v,spare_reach_parity,$(SPARE_REACH_CASE)/parity.json,,$(SPARE_REACH)) ) \
		> $(SPARE_REACH)/rounds.log 2>&1; then \
		echo "the parity case was bound within the reach"; exit 1; fi
	grep -E '^round|^error' $(SPARE_REACH)/rounds.log
	grep -q 'error: no free XOR2x2_ASAP7_75t_R spare within the reach' $(SPARE_REACH)/rounds.log
	grep -q 'error: no round of $(TILE_MECO_ROUNDS) gave an edit on the spares' $(SPARE_REACH)/rounds.log
