# Dufftown-SCU 125 MHz speed grade layout settings for OpenROAD-flow-scripts

# The speed grade keeps here only the scripts that it changes and takes the
# others from the base revision's folder one level up.

# Design
FAST_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_DIR := $(patsubst %/,%,$(dir $(FAST_FLOW_DIR)))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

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
# The macros, outline, keep-out and grid are the base revision's. A first
# arrangement with a region for every lane at its dictionary's read edge
# overflowed at global route, as the speed grade's floorplan record tells.
# The outline holds 55% utilization at 1.3:1. Cells, scan flops and taps take
# 0.943 mm2, so the free area is 1.714 mm2, and with 3.045 mm2 of SRAMs and
# 0.119 mm2 of keep-out inside the core the core is 4.878 mm2. That gives
# 5,472 sites by 712 rows (2,517.12 x 1,936.64 um). The macros with their
# channels need at least 2,452.26 x 1,906.72 um (macros.tcl spreads the rest),
# and the die adds 12 sites and 2 rows on each side.
export DIE_AREA = 0 0 2528.16 1947.52
export CORE_AREA = 5.52 5.44 2522.64 1942.08
export KEEPOUT_SIZE = 350
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The macro placer would lay its halo over every channel, even with all macros
# fixed. macros.tcl blocks the gaps beside the macros itself.
export MACRO_PLACE_HALO = 0 0
# The gap east of the west columns carries every wire from the west pins to
# the east part, so the placer keeps it at a lower density
export POST_MACRO_PLACE_TCL = $(FAST_FLOW_DIR)/junction.tcl
export JUNCTION_DENSITY = 40
# The router left its last violations where lane 3's window ran from the
# middle channel through the gap into the open band, and had more nets than
# tracks there. The channel's east end and the band's corner by the gap keep
# no cells, so the window stays on one side and the turn holds only wires.
export JUNCTION_MOUTH = 940 932.3 1083.3 1015.1 1036.84 1004 1160 1090
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals stay on met1 to met4, and met5 is left to the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Place
# The timing-driven placement starts afresh from the middle, so chains stitched
# before it pull flops along a stale order. They are stitched after it instead,
# which cut global-route overflow by a third in trials.
# The chains run through a stripe each, out and back, so that both ends lie
# by their pins on the south edge, where the pin script puts them.
export POST_GLOBAL_PLACE_TCL = $(FAST_FLOW_DIR)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FAST_FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
# Every state input register now also feeds five lane copies, so its region
# leaves more room for buffers
export PORT_REGISTER_DENSITY = 0.3
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# Reports
export SKIP_REPORT_METRICS = 1

# Repair
# Every net is repaired to 1.0 ns at the slow corner (1.5 ns less 34%), so the
# frozen tree and flop outputs meet the production limit without an ECO.
export SLEW_MARGIN = 34
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.06

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(FLOW_SDC)

# Route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Global routing still counts overflow in the macro gaps that detailed routing
# clears, so the flow goes on past it
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
# Long nets are buffered on the global routes before the antenna repair
export POST_GLOBAL_ROUTE_TCL = $(FAST_FLOW_DIR)/post_global_route.tcl
export MAX_WIRE_LENGTH_UM = 1000
export DETAILED_ROUTE_END_ITERATION = 20
# The flow clears the repair margins before detailed routing, so the hook
# gets its own
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_MAX_TRANSITION = 1.0
export CLOCK_LEAVES_TCL = $(FLOW_DIR)/clock_leaves.tcl
export CLOCK_LEAF_LOAD_FF = 25

# Finish
export USE_FILL = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/keepout.tcl
