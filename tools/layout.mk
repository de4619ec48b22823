# Layout with laypnr through OpenROAD-flow-scripts, one stage at a time

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/dufftown_scu.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_VIEWS ?= build/views
LAYOUT_CORES ?= 8
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_SCRIPTS ?= flow

LAYOUT_WORK = $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/sky130hd/dufftown_scu/base
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(wildcard $(LAYOUT_VIEWS)/*.lef))

# The clock tree's own options of laypnr: a skew bound, so that the tree does
# not spend skew on timing, and leaf clusters of up to 64 sinks within 200 um,
# which took the tree from 14-18 to 12-16 levels and its latency from 4.4 to
# 3.9 ns on one placement. The sink slew limit of 0.25 ns at ss keeps most
# clock pins under the 150 ps that sign-off allows at the typical corner, and
# flow/clock_leaves.tcl upsizes the small leaves that miss it once routed. The
# tree nets get no non-default rule, because timing repair after the tree
# stopped on them.
LAYOUT_CTS_ARGS = -max_sink_slew 0.25 -max_skew 0.15 -apply_ndr none -sink_clustering_size 64 -sink_clustering_max_diameter 200

# Each stage runs its do- target, so that make here alone decides what is out
# of date. The -o options keep the flow from rebuilding the netlist it is given.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_SCRIPTS)/config.mk) \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/hooks/post_route.tcl) \
  WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  NETLIST=$(abspath $(LAYOUT_NETLIST)) \
  FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
  SRAM_VIEWS=$(abspath $(LAYOUT_VIEWS)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# What each stage reads besides the stage before it
LAYOUT_VIEW_FILES = $(wildcard $(LAYOUT_VIEWS)/*.lef $(LAYOUT_VIEWS)/*.lib)
SYNTH_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_VIEW_FILES) $(LAYOUT_SCRIPTS)/config.mk
FLOORPLAN_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(LAYOUT_SCRIPTS)/floorplan.tcl $(LAYOUT_SCRIPTS)/scan_swap.tcl $(LAYOUT_SCRIPTS)/macros.tcl \
  $(LAYOUT_SCRIPTS)/tapcell.tcl $(LAYOUT_SCRIPTS)/pdn.tcl
PLACE_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(LAYOUT_SCRIPTS)/port_registers.tcl $(LAYOUT_SCRIPTS)/scan_stitch.tcl $(LAYOUT_SCRIPTS)/pins.tcl $(LAYOUT_SCRIPTS)/repair.tcl $(LAYOUT_SCRIPTS)/padding.tcl
CTS_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(LAYOUT_SCRIPTS)/padding.tcl $(LAYOUT_SCRIPTS)/post_cts.tcl
ROUTE_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(LAYOUT_SCRIPTS)/global_route.tcl $(LAYOUT_SCRIPTS)/antennas.tcl \
  $(LAYOUT_SCRIPTS)/clock_leaves.tcl tools/hooks/post_route.tcl
FINISH_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(LAYOUT_SCRIPTS)/keepout.tcl

# A speed grade's folder holds only the scripts that it changes, and takes the
# others from flow/, so its stages read whichever copy it uses
ifneq ($(LAYOUT_SCRIPTS),flow)
layout_scripts = $(foreach script,$(1),$(firstword $(wildcard $(LAYOUT_SCRIPTS)/$(script) flow/$(script))))
FLOORPLAN_INPUTS = $(LAYOUT_SCRIPTS)/config.mk \
  $(call layout_scripts,floorplan.tcl scan_swap.tcl macros.tcl junction.tcl tapcell.tcl pdn.tcl)
PLACE_INPUTS = $(LAYOUT_SCRIPTS)/config.mk \
  $(call layout_scripts,port_registers.tcl post_global_place.tcl scan_stitch.tcl pins.tcl repair.tcl padding.tcl)
CTS_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(call layout_scripts,padding.tcl post_cts.tcl)
ROUTE_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(call layout_scripts,global_route.tcl post_global_route.tcl antennas.tcl clock_leaves.tcl) \
  tools/hooks/post_route.tcl
FINISH_INPUTS = $(LAYOUT_SCRIPTS)/config.mk $(call layout_scripts,keepout.tcl)
endif
LAYOUT_PICTURE_TCL = $(firstword $(wildcard $(LAYOUT_SCRIPTS)/picture.tcl) flow/picture.tcl)
LAYOUT_PLACE_REPORT_TCL = $(firstword $(wildcard $(LAYOUT_SCRIPTS)/place_report.tcl) flow/place_report.tcl)

.PHONY: floorplan place cts grt route finish check-floorplan check-routed layout-clean

floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/placed_timing.rpt
cts: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_DIR)/cts_report.txt
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
finish: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/routed.png \
  $(LAYOUT_DIR)/final_report.txt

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

# Global route is a stage of its own, where layouts are judged before the
# detailed route
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(LAYOUT_FLOW) do-5_1_grt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(ROUTE_INPUTS)
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(FINISH_INPUTS)
	$(LAYOUT_FLOW) do-finish

# The merge streams the final DEF with the SRAMs' own GDS
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(LAYOUT_FLOW) do-gds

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
$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_PLACE_REPORT_TCL)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_PLACE_REPORT_TCL)) RUN_LOG_NAME_STEM=3_timing \
	  TIMING_REPORT=$(abspath $@)

# Clock tree, transition and hold buffers, after the tree and on the final layout
$(LAYOUT_DIR)/cts_report.txt: $(LAYOUT_RESULTS)/4_cts.odb scripts/layout_report.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/layout_report.tcl) RUN_LOG_NAME_STEM=4_project_report \
	  REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_FILE=$(abspath $@)

$(LAYOUT_DIR)/final_report.txt: $(LAYOUT_RESULTS)/6_final.odb scripts/layout_report.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/layout_report.tcl) RUN_LOG_NAME_STEM=6_project_report \
	  REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_FILE=$(abspath $@)

# Final netlist, and the GDS with pin shapes also on datatype 20 and the fill from the DEF
$(LAYOUT_DIR)/final.v: $(LAYOUT_RESULTS)/6_final.odb
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.def scripts/gds_finish.py
	klayout -zz -r scripts/gds_finish.py -rd input=$< -rd def_file=$(abspath $(LAYOUT_DIR)/final.def) \
	  -rd output=$(abspath $@) > $(LAYOUT_WORK)/gds_finish.log 2>&1

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def $(LAYOUT_PICTURE_TCL)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash $(LAYOUT_PICTURE_TCL) > $(LAYOUT_WORK)/routed_picture.log 2>&1

# Picture of the placed layout
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def $(LAYOUT_PICTURE_TCL)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash $(LAYOUT_PICTURE_TCL) > $(LAYOUT_WORK)/picture.log 2>&1

# Floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/floorplan.def
	CHECK_DEF=$(abspath $(LAYOUT_DIR)/placed.def) CHECK_FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/floorplan.def) \
	  CHECK_CONFIG=$(abspath $(LAYOUT_SCRIPTS)/config.mk) CHECK_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# The same checks on the routed layout, which adds its wires, vias and fill in the keep-out
check-routed: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/floorplan.def
	CHECK_DEF=$(abspath $(LAYOUT_DIR)/final.def) CHECK_FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/floorplan.def) \
	  CHECK_CONFIG=$(abspath $(LAYOUT_SCRIPTS)/config.mk) CHECK_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(LAYOUT_DIR)
