# crosstalk estimate
# The router's timer reads each level's metal-ECO database, and the flat hierarchy of the
# hand-off netlists, plain and with its coupling term, from the hand-off parasitics with
# their couplings kept. Sign-off has no coupling term, so this is the project's own check:
# it fails where a coupled reading is negative in any mode and corner, unless
# signoff/pending lists that reading with its reason.
CROSSTALK := $(HANDOFF_CHECKS)/crosstalk
CROSSTALK_RUNS := $(foreach level,ptr_tile ptr_top flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(level)_$(mode)_$(corner))))

crosstalk_level = $(if $(filter flat_%,$(1)),flat,$(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1))))
crosstalk_mode = $(word $(if $(filter flat_%,$(1)),2,3),$(subst _, ,$(1)))
crosstalk_corner = $(word $(if $(filter flat_%,$(1)),3,4),$(subst _, ,$(1)))

# $(call crosstalk_run,run,settings)
define crosstalk_run
mkdir -p $(CROSSTALK)
XT_MODE=$(call crosstalk_mode,$(1)) XT_CORNER=$(call crosstalk_corner,$(1)) XT_OUT=$(CROSSTALK)/$(1) $(2) \
$(call pnr_script,tools/crosstalk.tcl,$(CROSSTALK)/$(1).log,2)
endef

$(CROSSTALK)/ptr_tile_%.summary: $(HANDOFF_TILE_FILES) $(HANDOFF_TILE_DB) tools/crosstalk.tcl
	$(call crosstalk_run,ptr_tile_$*,XT_LIBS='$(call handoff_check_libs_ptr_tile,$(call crosstalk_corner,ptr_tile_$*))' \
		XT_DB=$(HANDOFF_TILE_DB) XT_SDC=$(HANDOFF)/ptr_tile/ptr_tile_$*.sdc \
		XT_SPEF=$(HANDOFF)/ptr_tile/ptr_tile_$(call crosstalk_corner,ptr_tile_$*).spef)

$(CROSSTALK)/ptr_top_%.summary: $(HANDOFF_TOP_FILES) $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_DB) tools/crosstalk.tcl
	$(call crosstalk_run,ptr_top_$*,XT_LIBS='$(call handoff_check_libs_ptr_top,$(call crosstalk_corner,ptr_top_$*))' \
		XT_DB=$(HANDOFF_TOP_DB) XT_SDC=$(HANDOFF)/ptr_top/ptr_top_$*.sdc \
		XT_SPEF=$(HANDOFF)/ptr_top/ptr_top_$(call crosstalk_corner,ptr_top_$*).spef)

$(CROSSTALK)/flat_%.summary: $(HANDOFF_TOP_FILES) $(HANDOFF_TILE_FILES) $(FLAT_TIMING_LIBS) tools/crosstalk.tcl \
		$(CONSTRAINTS)/ptr_top_func.sdc $(CONSTRAINTS)/ptr_top_shift.sdc
	$(call crosstalk_run,flat_$*,XT_LIBS='$(call timing_libs,$(flat_library_corner_$(call crosstalk_corner,flat_$*)),$(TOP_VT)) $(SRAM_LIBS)' \
		XT_NETLISTS='$(HANDOFF)/ptr_tile/ptr_tile.v $(HANDOFF)/ptr_top/ptr_top.v' XT_TOP=ptr_top \
		XT_SPEF=$(HANDOFF)/ptr_top/ptr_top_$(call crosstalk_corner,flat_$*).spef \
		XT_TILE_SPEF=$(HANDOFF)/ptr_tile/ptr_tile_$(call crosstalk_corner,flat_$*).spef \
		XT_SDC=$(CONSTRAINTS)/ptr_top_$(call crosstalk_mode,flat_$*).sdc XT_SIGNOFF_MODE=$(call crosstalk_mode,flat_$*))

# $(call crosstalk_net_files,level,corner): the delay files, classes and parasitics of one session
crosstalk_net_files = $(subst $(space),$(comma),$(strip $(foreach part,plain.sdf coupled.sdf bound.sdf classes,\
	$(CROSSTALK)/$(1)_func_$(2).$(part)) $(HANDOFF)/$(1)/$(1)_$(2).spef))
crosstalk_nets = $(foreach level,ptr_tile ptr_top,$(foreach corner,slow fast,\
	--nets $(level)_$(corner)=$(call crosstalk_net_files,$(level),$(corner))))

crosstalk_ports = $(foreach level,ptr_tile ptr_top flat,\
	--ports $(level)=$(CROSSTALK)/$(level)_func_slow.ports,$(CROSSTALK)/$(level)_func_fast.ports)

$(CROSSTALK)/report.txt: $(foreach run,$(CROSSTALK_RUNS),$(CROSSTALK)/$(run).summary) flow/scripts/crosstalk_table.py signoff/pending
	python3 flow/scripts/crosstalk_table.py --out $@.new --pending signoff/pending $(if $(GRADE_SUFFIX),--grade $(GRADE)) $(crosstalk_ports) \
		$(foreach run,$(CROSSTALK_RUNS),--summary $(call crosstalk_level,$(run))=$(CROSSTALK)/$(run).summary) \
		$(crosstalk_nets) || { rm -f $@.new; exit 1; }
	mv $@.new $@

# coupling case
# Two long wire pairs, routed alone, show that the coupled reading departs from the plain one
# where a neighbour switches in the same window, and less or not where it does not.
$(CROSSTALK)/case.pass: tests/cases/crosstalk/crosstalk_pair.v tools/crosstalk_case.tcl
	mkdir -p $(CROSSTALK)/case
	cd $(CROSSTALK)/case && CASE_NETLIST=$(abspath tests/cases/crosstalk/crosstalk_pair.v) \
	CASE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef' \
	CASE_LIBS='$(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(call pnr_script,$(abspath tools/crosstalk_case.tcl),case.log,2)
	grep '^coupling case' $(CROSSTALK)/case/case.log
	touch $@

# The router's sessions run two threads each, six side by side.
.PHONY: crosstalk
crosstalk: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(FLAT_TIMING_LIBS)
	$(MAKE) --no-print-directory -j 6 $(CROSSTALK)/case.pass $(CROSSTALK)/report.txt
