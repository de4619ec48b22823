# Layout with laypnr through OpenROAD-flow-scripts, one stage at a time

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/dufftown_scu.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_VIEWS ?= build/views
LAYOUT_CORES ?= 8
LAYPNR ?= /usr/local/bin/laypnr

LAYOUT_WORK = $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/sky130hd/dufftown_scu/base
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(wildcard $(LAYOUT_VIEWS)/*.lef))

# Each stage runs its do- target, so that make here alone decides what is out
# of date. The -o options keep the flow from rebuilding the netlist it is given.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
  SRAM_VIEWS=$(abspath $(LAYOUT_VIEWS)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# What each stage reads besides the stage before it
LAYOUT_VIEW_FILES = $(wildcard $(LAYOUT_VIEWS)/*.lef $(LAYOUT_VIEWS)/*.lib)
SYNTH_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_VIEW_FILES) flow/config.mk
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/repair.tcl flow/padding.tcl
CTS_INPUTS = flow/config.mk
ROUTE_INPUTS = flow/config.mk
FINISH_INPUTS = flow/config.mk

.PHONY: floorplan place cts route finish check-floorplan layout-clean

floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/placed_timing.rpt
cts: $(LAYOUT_RESULTS)/4_cts.odb
route: $(LAYOUT_RESULTS)/5_route.odb
finish: $(LAYOUT_DIR)/final.def

# Netlist and constraints
$(LAYOUT_RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

# Floorplan: outline, keep-out, scan flops, macros, taps and grid
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(LAYOUT_FLOW) do-floorplan

# Place: pins, global placement, scan chains, repair and detailed placement
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(LAYOUT_FLOW) do-place

# Clock tree, routing and the final database
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(CTS_INPUTS)
	$(LAYOUT_FLOW) do-cts

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(LAYOUT_FLOW) do-route

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(FINISH_INPUTS)
	$(LAYOUT_FLOW) do-finish

# OpenROAD can't read laypnr's database, so stages are also written as DEF
define layout_def
$(LAYOUT_DIR)/$(1).def: $(LAYOUT_RESULTS)/$(2).odb
	echo 'read_db $$<; write_def $$@' > $(LAYOUT_WORK)/write_$(1).tcl
	$(LAYPNR) -exit -no_splash $(LAYOUT_WORK)/write_$(1).tcl > $(LAYOUT_WORK)/write_$(1).log 2>&1
endef
$(eval $(call layout_def,floorplan,2_floorplan))
$(eval $(call layout_def,placed,3_place))
$(eval $(call layout_def,final,6_final))

# Placed timing at both corners
$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_RESULTS)/3_place.odb flow/place_report.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_timing \
	  TIMING_REPORT=$(abspath $@)

# Picture of the placed layout
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT_WORK)/picture.log 2>&1

# Floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/floorplan.def
	CHECK_DEF=$(abspath $(LAYOUT_DIR)/placed.def) CHECK_FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/floorplan.def) \
	  CHECK_CONFIG=$(abspath flow/config.mk) CHECK_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(LAYOUT_DIR)
