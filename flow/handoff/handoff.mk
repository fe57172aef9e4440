# hand-off
# Each level is handed off from the patched design's leakage-ECO database
# (flow/patched/patched.mk): GDS, abstract, netlist, a timing view and parasitics for each
# corner, and constraints for each mode and corner, with a manifest of their checksums. The
# frozen design's closed and leakage-ECO views stay stages of the flow.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_TILE_FILES := $(call handoff_files,ptr_tile)
HANDOFF_TOP_FILES := $(call handoff_files,ptr_top)

.PHONY: handoff
handoff: $(HANDOFF)/ptr_tile/MANIFEST.txt $(HANDOFF)/ptr_top/MANIFEST.txt

# views
$(HANDOFF)/ptr_tile/ptr_tile%: $(HANDOFF_TILE_VIEWS)/ptr_tile%
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/ptr_top/ptr_top%: $(HANDOFF_TOP_VIEWS)/ptr_top%
	mkdir -p $(dir $@)
	cp $< $@

# constraints
# Written from a timer session of the hand-off database with sign-off's settings, so that they
# name no installed file, hold scan_en at the mode's value and give every port delay as a
# figure against the register clock pin that the session resolved. That pin and its
# arrival change with the corner, so each corner has its own file. The session runs in
# OpenROAD, whose timer sign-off runs, because the router's own resolved another reference
# register and read the tile's shift-mode port paths up to 28 ps below sign-off.
# $(call handoff_sdc,level,mode,corner,libraries,abstracts,database)
define handoff_sdc
mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
HANDOFF_LIBS='$(4)' HANDOFF_LEFS='$(5)' HANDOFF_DEF=$(6:.odb=.def) HANDOFF_SPEF=$(dir $(6))parasitics.spef \
HANDOFF_MODE=$(2) HANDOFF_CONSTRAINTS=$(CONSTRAINTS)/$(1)_$(2).sdc HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
openroad -no_init -threads $(THREADS) -exit flow/scripts/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$(2)_$(3)_sdc.log 2>&1 || \
	{ tail -20 $(HANDOFF)/logs/$(1)_$(2)_$(3)_sdc.log; exit 1; }
! grep -n '^ *source\|/opt/\|SIGNOFF' $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
grep -q 'set_case_analysis $(if $(filter func,$(2)),0,1) \[get_ports {scan_en}\]' $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
endef

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_timing_libs = $(foreach corner,SS TT FF,$(call timing_libs,$(corner),$(TILE_VT)))

$(HANDOFF)/ptr_tile/ptr_tile_%.sdc: $(HANDOFF_TILE_DB) $(dir $(HANDOFF_TILE_DB))parasitics.spef flow/scripts/handoff_sdc.tcl $(TILE_SDC_MODES) $(handoff_timing_libs)
	$(call handoff_sdc,ptr_tile,$(call handoff_mode,$*),$(call handoff_corner,$*),$(call timing_libs,$(tile_view_corner_$(call handoff_corner,$*)),$(TILE_VT)),$(TILE_LEFS),$(HANDOFF_TILE_DB))

$(HANDOFF)/ptr_top/ptr_top_%.sdc: $(HANDOFF_TOP_DB) $(dir $(HANDOFF_TOP_DB))parasitics.spef flow/scripts/handoff_sdc.tcl $(CONSTRAINTS)/ptr_top_func.sdc $(CONSTRAINTS)/ptr_top_shift.sdc $(handoff_timing_libs)
	$(call handoff_sdc,ptr_top,$(call handoff_mode,$*),$(call handoff_corner,$*),$(call timing_libs,$(top_view_corner_$(call handoff_corner,$*)),$(TOP_VT)) $(HANDOFF_TILE_VIEWS)/ptr_tile_$(call handoff_corner,$*).lib $(SRAM_LIBS),$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP_DB))

# manifest
# Changes under runs/ are records, such as the figures that a release run records, and do
# not count as local changes.
$(HANDOFF)/ptr_tile/MANIFEST.txt: $(HANDOFF_TILE_FILES)
	{ echo "# ptr_tile hand-off from $(HANDOFF_TILE_DB), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes')"; \
	  cd $(dir $@) && sha256sum $(notdir $^); } > $@
	cat $@

$(HANDOFF)/ptr_top/MANIFEST.txt: $(HANDOFF_TOP_FILES)
	{ echo "# ptr_top hand-off from $(HANDOFF_TOP_DB), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes')"; \
	  cd $(dir $@) && sha256sum $(notdir $^); } > $@
	cat $@

# checks on the hand-off
# The Vt mix of each level, the scan shift simulation through every chain of the hand-off
# netlists, flat timing of the hand-off tiles inside the hand-off top, and a fresh timer session per
# level, mode and corner that reads only the hand-off's netlist, parasitics, views and
# constraints with the kit's cell libraries.
HANDOFF_CHECKS := $(HANDOFF)/checks

.PHONY: handoff-checks
handoff-checks: $(HANDOFF_CHECKS)/vt_mix.pass $(HANDOFF_CHECKS)/scan_tile/pass $(HANDOFF_CHECKS)/scan_top/pass \
		$(HANDOFF_CHECKS)/timing/pass $(HANDOFF_CHECKS)/clock.rpt $(FLAT_TIMING_LIBS)
	$(MAKE) --no-print-directory -j 6 $(HANDOFF_FLAT)/pass

$(HANDOFF_CHECKS)/vt_mix.pass: $(HANDOFF)/ptr_tile/ptr_tile.v $(HANDOFF)/ptr_top/ptr_top.v flow/scripts/vt_mix.py
	mkdir -p $(dir $@)
	python3 flow/scripts/vt_mix.py $(HANDOFF)/ptr_tile/ptr_tile.v --slvt-max 35 --rvt-min 30
	python3 flow/scripts/vt_mix.py $(HANDOFF)/ptr_top/ptr_top.v --slvt-max 35 --rvt-min 30
	touch $@

$(HANDOFF_CHECKS)/scan_tile/pass: $(HANDOFF)/ptr_tile/ptr_tile.v $(TILE_SCAN)/cells.v tb/ptr_tile_scan_tb.sv flow/scripts/scan_chains.py
	$(call tile_scan_sim,$(HANDOFF)/ptr_tile/ptr_tile.v,$(dir $@))

$(HANDOFF_CHECKS)/scan_top/pass: $(HANDOFF)/ptr_top/ptr_top.v $(HANDOFF)/ptr_tile/ptr_tile.v $(TILE_SCAN)/cells.v \
		tb/ptr_top_scan_tb.sv flow/ptr_top/scan_trace.py flow/scripts/scan_chains.py
	$(call top_scan_sim,$(HANDOFF)/ptr_top/ptr_top.v,$(HANDOFF)/ptr_tile/ptr_tile.v,$(dir $@))

# Flat timing of the hand-off tiles inside the hand-off top. Mode flow reads the functional
# constraints as the flow does: the ECO swapped cells of the scan_en trees, which sign-off's
# modes hold constant, and the flow times them against the tester's four-cycle window.
HANDOFF_FLAT := $(HANDOFF_CHECKS)/flat_timing

$(HANDOFF_FLAT)/%.log: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) flow/ptr_top/flat_timing.tcl $(FLAT_TIMING_LIBS) \
		$(CONSTRAINTS)/ptr_top_func.sdc $(CONSTRAINTS)/ptr_top_shift.sdc
	$(call flat_timing,$(call flat_mode,$*),$(call flat_corner,$*),$(HANDOFF)/ptr_top/ptr_top.v,$(HANDOFF)/ptr_tile/ptr_tile.v,$(HANDOFF)/ptr_top,$(HANDOFF)/ptr_tile,$@)

$(HANDOFF_FLAT)/pass: $(foreach mode,func shift flow,$(HANDOFF_FLAT)/$(mode)_slow.log $(HANDOFF_FLAT)/$(mode)_fast.log)
	touch $@

# The sessions run in OpenSTA, with the kit's libraries but for the sequential cells, whose
# run-time copies let the clock gates pass the clock while scan_en is held at 1.
# $(call handoff_timing,level,mode,corner,libraries)
define handoff_timing
CHECK_LIBS='$(4)' CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_TOP=$(1) \
CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
CHECK_MODE=$(2) CHECK_CORNER=$(3) \
sta -no_init -exit flow/scripts/handoff_timing.tcl > $(HANDOFF_CHECKS)/timing/$(1)_$(2)_$(3).log 2>&1 || \
	{ tail -20 $(HANDOFF_CHECKS)/timing/$(1)_$(2)_$(3).log; exit 1; }
grep '^hand-off timing' $(HANDOFF_CHECKS)/timing/$(1)_$(2)_$(3).log >> $(HANDOFF_CHECKS)/timing/slack.txt
endef
handoff_check_libs_ptr_tile = $(call timing_libs,$(tile_view_corner_$(1)),$(TILE_VT))
handoff_check_libs_ptr_top = $(call timing_libs,$(top_view_corner_$(1)),$(TOP_VT)) $(HANDOFF)/ptr_tile/ptr_tile_$(1).lib $(SRAM_LIBS)

define handoff_timing_all
$(foreach level,ptr_tile ptr_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_timing,$(level),$(mode),$(corner),$(call handoff_check_libs_$(level),$(corner))))))
endef

$(HANDOFF_CHECKS)/timing/pass: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) flow/scripts/handoff_timing.tcl $(handoff_timing_libs)
	mkdir -p $(dir $@)
	rm -f $@ $(dir $@)slack.txt
	$(handoff_timing_all)
	cat $(dir $@)slack.txt
	touch $@

# The fresh sessions must agree with the patched design's ECO sign-off runs within 2 ps in every mode and
# corner, so they are compared once those runs have ended.
HANDOFF_AGREEMENT_PS := 2

.PHONY: handoff-agreement
handoff-agreement: $(HANDOFF_CHECKS)/timing/pass
	python3 flow/scripts/handoff_agreement.py $(HANDOFF_CHECKS)/timing/slack.txt \
		--report ptr_tile=$(BUILD)/signoff/ptr_tile$(GRADE_SUFFIX)_patched_eco/report.json \
		--report ptr_top=$(BUILD)/signoff/ptr_top$(GRADE_SUFFIX)_patched_eco/report.json \
		--tolerance-ps $(HANDOFF_AGREEMENT_PS) | tee $(HANDOFF_CHECKS)/agreement.txt

# clock
# Insertion delay and skew of the hand-off top at each corner, with the hand-off tile's views.
# $(call handoff_clock,corner,library corner)
define handoff_clock
CLOCK_CORNER=$(1) CLOCK_LIBS='$(call handoff_top_libs,$(2),$(1))' \
CLOCK_DB=$(HANDOFF_TOP_DB) CLOCK_SDC=$(TOP_SDC) CLOCK_PARASITICS=extracted \
PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
$(call pnr_script,flow/ptr_top/clock_report.tcl,$(HANDOFF)/logs/clock_$(1).log)
endef

$(HANDOFF_CHECKS)/clock.rpt: $(HANDOFF_TOP_DB) $(HANDOFF_TILE_VIEW_FILES) flow/ptr_top/clock_report.tcl
	mkdir -p $(dir $@) $(HANDOFF)/logs
	$(call handoff_clock,slow,SS)
	$(call handoff_clock,typical,TT)
	$(call handoff_clock,fast,FF)
	cat $(foreach corner,slow typical fast,$(HANDOFF)/logs/clock_$(corner).log) | grep -v '^read \|^\[\|^generated-by' > $@
