# Production ECO of the routed base: laypnr runs eco/eco.tcl one step at a time

ECO_BASE_DIR ?= build/layout
ECO_DIR ?= build/eco
# The configuration whose sign-off extracts the layout before the ECO, and
# the constraints that the ECO times against: the base's with the production
# patch, or a speed grade's own as they are (no patch)
ECO_CONFIG ?= signoff/$(TOP).toml
ECO_SDC_SOURCE ?= constraints
ECO_SDC_PATCH ?= eco/constraints.patch
ECO_THREADS ?= 4
ECO_RC_DIR ?= build/signoff/eco_rc
ECO_SIGNOFF_DIR ?= build/signoff/eco_slack
ECO_EQUIV_DIR ?= build/equiv_eco
ECO_LAYPNR ?= /usr/local/bin/laypnr
# A Python with KLayout's module
ECO_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

ECO_BASE_RESULTS = $(ECO_BASE_DIR)/results/sky130hd/dufftown_scu/base
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_RESULTS = $(ECO_LAYOUT)/results/sky130hd/dufftown_scu/base
ECO_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
ECO_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_SRAM_LIBS = $(abspath $(SRAM_LIBS))
ECO_LEFS = $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEFS))

# Sign-off's slow-corner extraction: sky130A's max rules with the kit's via
# resistances in ohms a cut
ECO_SLOW_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Repair aims. laypnr's own repair options keep the logic (no rebuilt cones)
# and every unchanged cell in place, and pad only the ends that miss hold.
ECO_SETUP_MARGIN ?= 0.05
# Sign-off reads the final base's setup as met under the production rules
# (+0.008 ns at ss), while the ECO's session read it at -0.24 ns and its
# setup repair added nine cells in the two most crowded spots of the layout,
# where the incremental route then did not close. Setup repair is off.
ECO_SETUP_REPAIR ?= 0
# The router's own slew repair added nine buffers on nets that sign-off's
# timer does not list, so only sign-off's list is repaired.
ECO_REPAIR_DESIGN ?= 0
# Spots where the base's route closed only after many passes: the corner
# of the second west SRAM under the middle state inputs, and the corner of
# staging slice 2 at the gap west of the staging block. Incremental routes
# of nets that cross them left about 20 shorts there after every try, while
# a route of the unchanged base left none, so the ECO edits no net whose
# pins span them (x0 y0 x1 y1 in um, 100 um round the shorts).
ECO_CROWDED_SPOTS ?= 0 830 250 1035 940 900 1180 1120
ECO_SLEW_MARGIN ?= 0
# Runs of buffers on failing setup paths that carry a signal this many times
# further than the straight distance are laid straight; 0 leaves them
ECO_DETOUR_RATIO ?= 0
ECO_DETOUR_ROOM ?= 10
ECO_HOLD_MARGIN ?= 0.03
ECO_SETUP_ARGS = -skip_remap -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again

# Everything the ECO script reads, passed as its environment
ECO_ENV = \
  ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
  ECO_THREADS=$(ECO_THREADS) \
  ECO_CORNERS="$(ECO_CORNERS)" \
  $(foreach corner,$(ECO_CORNERS),ECO_LIB_$(corner)=$(ECO_CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib) \
  ECO_SRAM_LIBS="$(ECO_SRAM_LIBS)" \
  ECO_SDC=$(abspath $(ECO_DIR))/constraints/func.sdc \
  ECO_SPEF_DIR=$(abspath $(ECO_RC_DIR))/parasitics \
  ECO_MAX_TRANSITION=1.0 \
  ECO_SLEW_BUFFER=sky130_fd_sc_hd__buf_8 \
  ECO_PORT_BUFFER=sky130_fd_sc_hd__buf_4 \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) \
  ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
  ECO_DETOUR_RATIO=$(ECO_DETOUR_RATIO) \
  ECO_DETOUR_ROOM=$(ECO_DETOUR_ROOM) \
  ECO_CROWDED_SPOTS="$(ECO_CROWDED_SPOTS)" \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" \
  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
  ECO_SIGNAL_LAYERS=met1-met4 \
  ECO_CLOCK_LAYERS=met3-met4 \
  ECO_GLOBAL_ROUTE_SETTINGS=$(abspath flow/global_route.tcl) \
  ECO_ROUTE_ARGS="-droute_end_iter 20 -verbose 1" \
  ECO_FIRST_NETS_OPTION=-first_nets \
  ECO_FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
  ECO_FILL_RULES=$(ECO_PLATFORM)/fill.json \
  ECO_KEEPOUT_SCRIPT=$(abspath flow/keepout.tcl) \
  KEEPOUT_SIZE=350 \
  ECO_PHYSICAL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2" \
  ECO_RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules \
  ECO_LEFS="$(ECO_LEFS)" \
  ECO_TECH_LEF=$(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  ECO_SPOTS_SCRIPT=$(abspath scripts/eco_spots.py) \
  PYTHON=$(PYTHON) \
  PLATFORM_DIR=$(ECO_PLATFORM)

ECO_RUN = $(ECO_ENV) $(ECO_LAYPNR) -exit -no_splash $(abspath eco/eco.tcl)

.PHONY: eco eco-constraints eco-checks equiv-eco signoff-eco-slack signoff-eco-base-slack eco-clean

eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v
	cat $(ECO_RESULTS)/eco_figures.log

# Production constraints: copies of the base's with the patch applied
eco-constraints: $(ECO_DIR)/constraints/func.sdc

$(ECO_DIR)/constraints/func.sdc $(ECO_DIR)/constraints/shift.sdc &: $(ECO_SDC_SOURCE)/func.sdc $(ECO_SDC_SOURCE)/shift.sdc \
  $(ECO_SDC_PATCH)
	rm -rf $(ECO_DIR)/constraints
	mkdir -p $(ECO_DIR)/constraints
	cp $(ECO_SDC_SOURCE)/func.sdc $(ECO_SDC_SOURCE)/shift.sdc $(ECO_DIR)/constraints/
	$(if $(ECO_SDC_PATCH),patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch --forward < $(ECO_SDC_PATCH))

# The base is named by an absolute path for its DEF and a relative one for
# its database, the opposite spelling of the layout rules, so that no ECO
# target ever rebuilds the base layout.
ECO_BASE_DEF = $(abspath $(ECO_BASE_DIR))/final.def
ECO_BASE_ODB = $(ECO_BASE_RESULTS)/6_final.odb

# Sign-off's own extraction of the base, one SPEF a corner
$(ECO_RC_DIR)/parasitics/ss_100C_1v60.spef: $(ECO_BASE_DEF)
	mkdir -p $(ECO_DIR)
	signoff run $(ECO_CONFIG) --only parasitics -D layout=$(ECO_BASE_DIR) --out $(ECO_RC_DIR) -j 2 \
	  > $(ECO_DIR)/eco_rc.log 2>&1 || (tail -20 $(ECO_DIR)/eco_rc.log; false)
	test -f $(ECO_RC_DIR)/parasitics/tt_025C_1v80.spef -a -f $(ECO_RC_DIR)/parasitics/ff_n40C_1v95.spef

# Nets over the limit in sign-off's own timer, on the base
ECO_CHECK_ENV = \
  ECO_SLOW_LIBS="$(ECO_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIBS)" \
  ECO_SDC=$(abspath $(ECO_DIR))/constraints/func.sdc \
  ECO_MAX_TRANSITION=1.0 ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)

$(ECO_DIR)/slew_nets_0.txt: $(ECO_RC_DIR)/parasitics/ss_100C_1v60.spef $(ECO_DIR)/constraints/func.sdc eco/slew_nets.tcl
	$(ECO_CHECK_ENV) ECO_SIGNOFF_ODB=$(abspath $(ECO_RC_DIR))/layout/final.odb ECO_SLOW_SPEF=$(abspath $<) \
	  ECO_SLEW_NETS=$(abspath $@) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) eco/slew_nets.tcl > $(ECO_DIR)/slew_nets_0.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/slew_nets_0.log; false)
	tail -1 $(ECO_DIR)/slew_nets_0.log

# Round 1: repair, legalization and incremental global routing, then
# detailed routing of the touched nets and antenna repair
$(ECO_RESULTS)/1_grt.odb: $(ECO_BASE_ODB) $(ECO_DIR)/slew_nets_0.txt $(ECO_DIR)/constraints/func.sdc \
  eco/eco.tcl flow/global_route.tcl flow/padding.tcl
	test -f $(ECO_BASE_DEF) -a -f $(ECO_BASE_ODB)
	mkdir -p $(ECO_RESULTS)
	( time ECO_STEP=repair ECO_ROUND=1 ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) \
	  ECO_SLEW_NETS=$(abspath $(ECO_DIR))/slew_nets_0.txt $(ECO_RUN) ) > $(ECO_DIR)/round_1_repair.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/round_1_repair.log; false)
	tail -4 $(ECO_DIR)/round_1_repair.log

# Rounds 2 and 3: the nets that sign-off's timer still finds over the limit
# once routed, from the router's DEF extracted with sign-off's slow-corner
# rules; a round with nothing listed routes nothing
define eco_check
$(ECO_DIR)/slew_nets_$(1).txt: $(ECO_RESULTS)/$(1)_route.odb eco/slew_nets.tcl
	$(ECO_CHECK_ENV) ECO_CHECK_DEF=$(abspath $(ECO_RESULTS))/$(1)_route.def ECO_LEFS="$(ECO_LEFS)" \
	  ECO_CUT_RESISTANCE="$(ECO_CUT_RESISTANCE)" ECO_SLOW_RULES=$(ECO_SLOW_RULES) ECO_SLEW_NETS=$$(abspath $$@) \
	  openroad -no_splash -exit -threads $(ECO_THREADS) eco/slew_nets.tcl > $(ECO_DIR)/slew_nets_$(1).log 2>&1 \
	  || (tail -20 $(ECO_DIR)/slew_nets_$(1).log; false)
	tail -1 $(ECO_DIR)/slew_nets_$(1).log
endef

define eco_round
$(ECO_RESULTS)/$(1)_grt.odb: $(ECO_RESULTS)/$(2)_route.odb $(ECO_DIR)/slew_nets_$(2).txt
	( time ECO_STEP=repair ECO_ROUND=$(1) ECO_INPUT=$$(abspath $$<) ECO_OUTPUT=$$(abspath $$@) \
	  ECO_SLEW_NETS=$(abspath $(ECO_DIR))/slew_nets_$(2).txt $(ECO_RUN) ) > $(ECO_DIR)/round_$(1)_repair.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/round_$(1)_repair.log; false)
	tail -4 $(ECO_DIR)/round_$(1)_repair.log
endef

define eco_route
$(ECO_RESULTS)/$(1)_route.odb: $(ECO_RESULTS)/$(1)_grt.odb
	( time ECO_STEP=route ECO_ROUND=$(1) ECO_INPUT=$$(abspath $$<) ECO_OUTPUT=$$(abspath $$@) $(ECO_RUN) ) \
	  > $(ECO_DIR)/round_$(1)_route.log 2>&1 || (tail -30 $(ECO_DIR)/round_$(1)_route.log; false)
	tail -4 $(ECO_DIR)/round_$(1)_route.log
endef

$(eval $(call eco_route,1))
$(eval $(call eco_check,1))
$(eval $(call eco_round,2,1))
$(eval $(call eco_route,2))
$(eval $(call eco_check,2))
$(eval $(call eco_round,3,2))
$(eval $(call eco_route,3))
$(eval $(call eco_check,3))

ifneq ($(strip $(ECO_CROWDED_SPOTS)),)
# Round 4, the crowded spots: the nets still listed get a buffer half way
# along their own routes; the router then takes the changed nets in a copy
# where every other net is special wiring that it may not move, and their
# new wiring is spliced into the edited DEF, which becomes the database again
$(ECO_RESULTS)/4_spot.odb: $(ECO_RESULTS)/3_route.odb $(ECO_DIR)/slew_nets_3.txt scripts/eco_spots.py
	( time ECO_STEP=spot ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) \
	  ECO_SLEW_NETS=$(abspath $(ECO_DIR))/slew_nets_3.txt $(ECO_RUN) ) > $(ECO_DIR)/round_4_spot.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/round_4_spot.log; false)
	grep '^ECO:' $(ECO_DIR)/round_4_spot.log

# Each buffered net's old wiring is shared out between the two nets, cut
# 2 um either side of the buffer's point
$(ECO_RESULTS)/4_split.def: $(ECO_RESULTS)/4_spot.odb scripts/eco_spots.py
	$(PYTHON) scripts/eco_spots.py split $(ECO_RESULTS)/3_route.def $(ECO_RESULTS)/4_spot.def \
	  $(ECO_RESULTS)/4_spot_pins.txt $(ECO_RESULTS)/4_spot_pairs.txt $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $@

# The router's copy draws what the edited DEF draws, checked in the spots on
# its sibling that holds every unchanged net
$(ECO_RESULTS)/4_held.def: $(ECO_RESULTS)/4_split.def scripts/eco_spots.py scripts/def_geometry_diff.py
	$(PYTHON) scripts/eco_spots.py hold $(ECO_RESULTS)/4_split.def $(ECO_RESULTS)/4_spot_nets.txt \
	  $(ECO_RESULTS)/4_spot_cells.txt $(ECO_RESULTS)/4_spot_pins.txt $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	  $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ECO_RESULTS)/4_held_new.def $(ECO_RESULTS)/4_route_nets.txt
	$(ECO_KLAYOUT_PYTHON) scripts/def_geometry_diff.py $(ECO_RESULTS)/4_split.def $(ECO_RESULTS)/4_held_new_all.def \
	  "$(ECO_LEFS)" "$(ECO_CROWDED_SPOTS)" > $(ECO_DIR)/round_4_held_geometry.log \
	  || (cat $(ECO_DIR)/round_4_held_geometry.log; false)
	tail -1 $(ECO_DIR)/round_4_held_geometry.log
	rm $(ECO_RESULTS)/4_held_new_all.def
	mv $(ECO_RESULTS)/4_held_new.def $@

$(ECO_RESULTS)/4_held_route.def: $(ECO_RESULTS)/4_held.def
	( time ECO_STEP=held ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) \
	  ECO_FIRST_NETS=$(abspath $(ECO_RESULTS))/4_spot_nets.txt $(ECO_RUN) ) \
	  > $(ECO_DIR)/round_4_held.log 2>&1 || (tail -30 $(ECO_DIR)/round_4_held.log; false)
	grep '^ECO:' $(ECO_DIR)/round_4_held.log

$(ECO_RESULTS)/4_route.def: $(ECO_RESULTS)/4_held_route.def scripts/eco_spots.py
	$(PYTHON) scripts/eco_spots.py splice $(ECO_RESULTS)/4_split.def $< $(ECO_RESULTS)/4_route_nets.txt $@

$(ECO_RESULTS)/4_route.odb: $(ECO_RESULTS)/4_route.def
	( time ECO_STEP=import ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) $(ECO_RUN) ) \
	  > $(ECO_DIR)/round_4_import.log 2>&1 || (tail -30 $(ECO_DIR)/round_4_import.log; false)
	grep '^ECO:' $(ECO_DIR)/round_4_import.log
else
# With no crowded spot, every net was open to the rounds, and round 4 is
# round 3's layout as it stands
$(ECO_RESULTS)/4_route.odb: $(ECO_RESULTS)/3_route.odb
	cp $(ECO_RESULTS)/3_route.def $(ECO_RESULTS)/4_route.def
	cp $< $@
endif

$(eval $(call eco_check,4))

# Fillers, metal fill, the keep-out and the final views
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/4_route.odb \
  $(ECO_DIR)/slew_nets_4.txt flow/keepout.tcl
	( time ECO_STEP=finish ECO_INPUT=$(abspath $<) $(ECO_RUN) ) > $(ECO_DIR)/6_finish.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/6_finish.log; false)
	tail -4 $(ECO_DIR)/6_finish.log

$(ECO_LAYOUT)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/final_with_obstructions.def $@

$(ECO_LAYOUT)/final.v: $(ECO_RESULTS)/6_final.v
	cp $< $@

# The stream merge of the base flow, then the base's GDS finishing
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_LAYOUT)/logs/sky130hd/dufftown_scu/base
	$(LAYOUT_FLOW) WORK_HOME=$(abspath $(ECO_LAYOUT)) do-gds > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; false)

$(ECO_LAYOUT)/final.gds: $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT)/final.def scripts/gds_finish.py
	klayout -zz -r scripts/gds_finish.py -rd input=$(abspath $<) -rd def_file=$(abspath $(ECO_LAYOUT)/final.def) \
	  -rd output=$(abspath $@) > $(ECO_DIR)/gds_finish.log 2>&1 || (tail -20 $(ECO_DIR)/gds_finish.log; false)

# Picture of the layout after the ECO, as the flow draws the routed layout
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/routed.png

$(ECO_LAYOUT)/routed.png: $(ECO_LAYOUT)/final.def $(LAYOUT_PICTURE_TCL)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash $(LAYOUT_PICTURE_TCL) > $(ECO_DIR)/routed_picture.log 2>&1

# The project's own checks of the ECO against its base
eco-checks:
	test -f $(ECO_BASE_DEF) -a -f $(ECO_LAYOUT)/final.def
	status=0; \
	$(PYTHON) scripts/eco_changes.py $(ECO_BASE_DEF) $(ECO_LAYOUT)/final.def || status=1; \
	$(PYTHON) scripts/eco_frozen.py $(ECO_BASE_DEF) $(ECO_LAYOUT)/final.def || status=1; \
	$(PYTHON) scripts/eco_hold_share.py $(ECO_BASE_DEF) $(ECO_LAYOUT)/final.def || status=1; \
	exit $$status

# The ECO netlist against the frozen RTL, as the base is proved
equiv-eco: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_LAYOUT)/final.v EQUIV_DIR=$(ECO_EQUIV_DIR)

# Slack and electrical checks of the production revision
signoff-eco-slack: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_DIR)/constraints/func.sdc
	signoff run signoff/$(TOP)_eco.toml --only slack,electrical -D layout=$(ECO_LAYOUT) -D base=$(ECO_BASE_DIR) \
	  -D constraints=$(ECO_DIR)/constraints -j 2 --out $(ECO_SIGNOFF_DIR)

# The same checks of the base under the production rules, for the figures before the ECO
signoff-eco-base-slack: $(ECO_DIR)/constraints/func.sdc
	signoff run signoff/$(TOP)_eco.toml --only slack,electrical -D layout=$(ECO_BASE_DIR) -D base=$(ECO_BASE_DIR) \
	  -D constraints=$(ECO_DIR)/constraints -j 2 --out $(ECO_SIGNOFF_DIR)_base

eco-clean:
	rm -rf $(ECO_DIR)
