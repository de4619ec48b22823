# Dufftown-SCU 125 MHz speed grade layout settings for OpenROAD-flow-scripts

# Design
# The fast grade keeps here only the scripts it changes, and takes the rest
# from the base revision's folder one level up.
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BASE_FLOW_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
PROJECT_DIR := $(patsubst %/,%,$(dir $(BASE_FLOW_DIR)))

export DESIGN_NAME = dufftown_scu
export DESIGN_NICKNAME = dufftown_scu
export PLATFORM = sky130hd

NETLIST ?= $(PROJECT_DIR)/build/fast/synth/dufftown_scu.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/fast/func.sdc
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

# SRAMs, with run-time views that carry antenna areas and no 0.04 ns pin slew limit
SRAM_VIEWS ?= $(PROJECT_DIR)/build/views
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Supplies
export PWR_NETS_VOLTAGES = vccd1 1.8
export GND_NETS_VOLTAGES = vssd1 0.0

# Floorplan
# The outline, keep-out and grid are the base revision's. The macros stand
# in four columns so that every lane has a region of its own at its
# dictionary's read edge (macros.tcl, regions.tcl). Lane cells that the
# placer or repair leave outside their region are moved into it after global
# placement and before legalization (lane_cells.tcl).
export DIE_AREA = 0 0 2528.16 1947.52
export CORE_AREA = 5.52 5.44 2522.64 1942.08
export KEEPOUT_SIZE = 350
export POST_FLOORPLAN_TCL = $(BASE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(BASE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(BASE_FLOW_DIR)/pdn.tcl

# Lane regions, sized for this density of their own cells, and the distance
# within which each lane's read data register must sit from its SRAM's
# read pins. The legalizer keeps cells of no group out of any region, so the
# regions are fences to the placer as well.
export LANE_REGION_DENSITY = 0.66
export LANE_REGION_TYPE = EXCLUSIVE
export READ_REGISTER_REACH = 60

# Signals stay on met1 to met4, and met5 is left to the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Place
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(BASE_FLOW_DIR)/port_registers.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(BASE_FLOW_DIR)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl

# Reports
export SKIP_REPORT_METRICS = 1

# Repair
# The constraints set the production limit of 1.0 ns on every net themselves.
export SLEW_MARGIN = 0
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.06

# Clock tree, as in the base revision
export PRE_CTS_TCL = $(BASE_FLOW_DIR)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BASE_FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(FLOW_SDC)

# Route
export PRE_GLOBAL_ROUTE_TCL = $(BASE_FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(BASE_FLOW_DIR)/antennas.tcl
export DETAILED_ROUTE_END_ITERATION = 20
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_MAX_TRANSITION = 1.0
export CLOCK_LEAVES_TCL = $(BASE_FLOW_DIR)/clock_leaves.tcl
export CLOCK_LEAF_LOAD_FF = 25

# Finish
export USE_FILL = 1
export PRE_FINAL_REPORT_TCL = $(BASE_FLOW_DIR)/keepout.tcl
