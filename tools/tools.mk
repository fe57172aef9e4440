SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := $(shell command -v poppy)
EQUIV_EXE := $(shell command -v eqcheck)

# synthesis
# $(call synthesize,top,netlist,sdc,sources,libraries,dont-use cells,stages folder,log)
define synthesize
mkdir -p $(dir $(2)) $(7)
SYNTH_THREADS=$(THREADS) SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_SDC='$(3)' \
SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_SOURCES='$(4)' SYNTH_LIBS='$(5)' \
SYNTH_DONT_USE='$(6)' SYNTH_STAGES='$(7)' \
$(SYNTH_EXE) tools/synth.tcl > $(8) 2>&1 || { tail -20 $(8); exit 1; }
endef

# mapping onto spare cells
# $(call spare_map,cone,module,libraries,masters,netlist,log,barred masters): maps a cone of
# plain expressions onto the spare cells' masters alone, for a metal-only change. It is one
# shell command, so that a loop of mappings can hold it, and the barred masters may be a
# shell expansion.
SPARE_MAP_BUFFER := BUFx2_ASAP7_75t_R
define spare_map
mkdir -p $(dir $(5)) && SPARE_MAP_THREADS=$(THREADS) SPARE_MAP_SOURCE='$(1)' SPARE_MAP_TOP='$(2)' \
SPARE_MAP_LIBS='$(3)' SPARE_MAP_CELLS='$(4)' SPARE_MAP_BARRED="$(7)" SPARE_MAP_BUFFER=$(SPARE_MAP_BUFFER) \
SPARE_MAP_NETLIST="$(5)" $(SYNTH_EXE) tools/spare_map.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
endef

# place and route
# The flow's makefile takes the router in place of OpenROAD, with OpenROAD's commands. The
# router's own count of opens, dead ends and rings of wire serves the metal-only edit.
PNR_WIRING_CHECK := check_wiring
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# $(call pnr_script,script,log[,threads]): one session of the router on a script of OpenROAD
# commands, on THREADS threads unless the third argument gives fewer
define pnr_script
$(PNR_EXE) -no_init -threads $(or $(3),$(THREADS)) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# equivalence
# The reference is written from the RTL without the scan outputs, the netlist copy has
# none either, and scan_en is held low, so the functional logic is compared.
# $(call prove_equal,top,sources,libraries,functional netlist,stages folder,work folder)
define prove_equal
rm -rf $(6) && mkdir -p $(6)/in
cp $(4) $(6)/in/net.v
cp -r $(5) $(6)/in/stages
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	--findings $(6)/in/findings.txt -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(3),'$(lib)')))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 3600" \
	"report_json: report.json" > $(6)/job.yaml
cd $$(realpath $(6)) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
tail -1 $(6)/equivalence.log
endef

comma := ,
empty :=
space := $(empty) $(empty)

# simulation
# $(call simulate,top,sources and options,plusargs,log): four-state simulation, exits 1 on $error
define simulate
$(SIM_EXE) sim --top $(1) --threads $(THREADS) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef
