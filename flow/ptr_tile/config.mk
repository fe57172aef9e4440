PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = ptr_tile
export DESIGN_NICKNAME = ptr_tile
export PLATFORM = asap7

# netlist and constraints
# The netlist comes from the project's synthesis step and is copied in as the flow's
# synthesis result. TILE_SDC stays set for the hooks that read the constraints again.
export TILE_NETLIST ?= $(PROJECT_ROOT)/build/ptr_tile/synth/ptr_tile.v
export TILE_SDC ?= $(PROJECT_ROOT)/constraints/ptr_tile_func.sdc
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(TILE_SDC)

# libraries and corners
# The first threshold voltage gives the tap, tie, fill and clock cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The 1.125 GHz grade keeps the released grade's outline and rows, which 60% utilization
# gave, so that the top and the chip take either grade's tile.
ifeq ($(GRADE),1125)
export DIE_AREA = 0 0 67.052 67.052
export CORE_AREA = 1 1 66.052 66.052
else
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1
endif
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/tile_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The 1.125 GHz grade places its pins where the released grade's are, since the pin
# placer would move them with the grade's own placement.
ifeq ($(GRADE),1125)
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ptr_tile/pins_1062.tcl
else
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tile_pins.tcl
endif
export PLACE_PINS_ARGS = -min_distance 0.384 -corner_avoidance 2

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# spare cells
# A cluster of fifteen in each square of a 5 by 5 grid, as the specification's section
# Spare cells derives.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PITCH = 13.2
export SPARE_MIN_REGISTERS = 1
export SPARE_REACH = 20
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTER = INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
	AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 \
	XNOR2x2_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1

# repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# clock tree
# Port budgets follow the built tree, so timing repair runs in the hook after the
# constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tile_post_cts.tcl

export SKIP_REPORT_METRICS = 1
