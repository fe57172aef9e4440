PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(PROJECT_ROOT)/flow/ptr_top
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = ptr_top
export DESIGN_NICKNAME = ptr_top
export PLATFORM = asap7

# netlist and constraints
# The netlist comes from the project's synthesis step and is copied in as the flow's
# synthesis result. TOP_SDC stays set for the hooks that read the constraints again.
export TOP_NETLIST ?= $(PROJECT_ROOT)/build/ptr_top/synth/ptr_top.v
export TOP_SDC ?= $(PROJECT_ROOT)/constraints/ptr_top_func.sdc
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# macros
# The tile's abstract and timing views are its own hand-off views. The SRAM macros have a
# typical view only, which stands in at both corners.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/ptr_tile/views
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ptr_tile.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ptr_tile_slow.lib $(SRAM_LIBS)

# libraries and corners
# The first threshold voltage gives the tap, tie, fill and clock cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ptr_tile_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ptr_tile_fast.lib $(SRAM_LIBS)

# floorplan
# The die follows from the tile's size: four tiles a row with channels between them, two
# rows with the middle channel, an outer band above and below, the west region with the
# deskew buffers and the east region with the history memories. The channels are set
# below their 12 um limit because place_macro moves each macro up to one track onto the
# routing grid.
export TOP_BAND = 25
export TOP_CHANNEL = 11.9
export TOP_WEST = 42
export TOP_EAST = 40
export TOP_CORE_MARGIN = 1.08
export DIE_AREA := $(shell python3 $(TOP_SCRIPTS)/outline.py die $(TILE_VIEWS)/ptr_tile.lef)
export CORE_AREA := $(shell python3 $(TOP_SCRIPTS)/outline.py core $(TILE_VIEWS)/ptr_tile.lef)
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl

# The macro placer only adds soft blockages here, since every macro is already placed. Its
# default 10 um halo would close the channels and most of the bands.
export MACRO_PLACE_HALO = 0 0

# routing layers
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The 1.125 GHz grade places its pins where the released grade's are, since the pin
# placer would move them with the grade's own placement.
ifeq ($(GRADE),1125)
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ptr_top/pins_1062.tcl
else
export PRE_IO_PLACEMENT_TCL = $(TOP_SCRIPTS)/pins.tcl
endif
export PLACE_PINS_ARGS = -min_distance 0.192 -corner_avoidance 2

# placement
# The hook holds the router's own setting that stops repairs against crosstalk.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tools/top_global_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/global_place_done.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# spare cells
# Clusters of seven where the top's registers are, as the specification's section Spare
# cells derives.
export SPARE_PITCH = 36
export SPARE_MIN_REGISTERS = 1
export SPARE_REACH = 45
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTER = INVx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
	AO22x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1

# repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
# No repair at global route: setup is met there before it runs, and its estimate of the
# clock read every tree stage 20 to 30% slower than extraction, so its hold repair padded
# paths that sign-off passes by 50 ps and more (3,520 cells in release 1.1). The hold
# misses that routing leaves are mended after detailed routing on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

# clock tree
# One register tree of BUFx12-class buffers from the south pin up the middle column
# channel. The memories are taken off the clock before the tree is built and hung on it
# after, each on a buffer of its own, and the tiles' clock pins are balanced by the
# insertion delay in their timing views. Timing repair runs in the hook, after the
# constraints are read again, because the port budgets follow the built tree.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS = \
	-root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
	-max_skew 30 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
# The freeze registers' own clock buffers are fed this many levels above their leaves.
# Two levels put them 80 ps before the mean arrival at SS, past the 47 ps window.
export FREEZE_CLOCK_LEVELS ?= 1

# GDS
# The tile's layout comes from its own GDS. The memories are abstracts without a layout.
export ADDITIONAL_GDS = $(TILE_VIEWS)/ptr_tile.gds
export GDS_ALLOW_EMPTY = fake.*

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/supply_rc.tcl
export SKIP_REPORT_METRICS = 1
