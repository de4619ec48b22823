# Spare-cell revision: islands of spares on the routed production layout,
# laypnr runs eco/spare.tcl one step at a time

SPARE_DIR ?= build/spare
SPARE_THREADS ?= 4
SPARE_LAYPNR ?= /usr/local/bin/laypnr
SPARE_CONFIG ?= signoff/$(TOP)_spare.toml
SPARE_SIGNOFF_DIR ?= build/signoff/spare_check
# A Python with KLayout's module
SPARE_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

SPARE_LAYOUT = $(SPARE_DIR)/layout
SPARE_RESULTS = $(SPARE_LAYOUT)/results/sky130hd/dufftown_scu/base
SPARE_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
SPARE_TECH_LEF = $(SPARE_PLATFORM)/lef/sky130_fd_sc_hd.tlef
SPARE_CELL_LEF = $(SPARE_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SPARE_LEFS = $(SPARE_TECH_LEF) $(SPARE_CELL_LEF) $(abspath $(SRAM_LEFS))

# The production layout is named by absolute paths, which match none of the
# ECO's rules, so that no spare target ever reruns the production ECO
SPARE_START = $(abspath build/eco/layout)
SPARE_START_DEF = $(SPARE_START)/final.def
SPARE_START_ODB = $(SPARE_START)/results/sky130hd/dufftown_scu/base/6_final.odb

# Island plan. The SRAM halo is the 1 um that the base flow kept round each
# macro for its rows (flow/tapcell.tcl) and its grid (flow/pdn.tcl). The
# register file and the capture control's status and sweep flops each get
# two double islands; cells of a group more than 300 um from its median
# place (the sweep address far up the staging block) do not count. Note that
# the south channel under the staging block holds no place where a spare
# flop's own met1 stays clear of the held wiring, so those islands stand at
# the nearest places that have one (160 to 360 um off), and the channels
# between the SRAM rows stay up to about 415 um from an island; make
# spare-checks reports both against the 60 um and 150 um aims.
SPARE_HALO ?= 1.0
SPARE_PITCH ?= 200
SPARE_REACH ?= 150
SPARE_RADIUS ?= 20
SPARE_VIA_REACH ?= 2.3
SPARE_DOUBLE_NEAR ?= 60
SPARE_GROUPS = --double 'register_file:u_ahb_regs.*' \
  --double 'capture_control:u_capture_ctrl.*,u_qualifier.vector_taken*,u_qualifier.vector_dropped*'
SPARE_PLAN_ARGS = --halo $(SPARE_HALO) --pitch $(SPARE_PITCH) --reach $(SPARE_REACH) --radius $(SPARE_RADIUS) \
  --via-reach $(SPARE_VIA_REACH) --avoid $(SPARE_DIR)/tight_nets.txt $(SPARE_GROUPS)

# Nets with little room, whose wiring no spare may lie under: at ss within
# 3% of the 1.0 ns transition limit or on a path with under 50 ps of setup
# slack, and at tt clock pins within 5 ps of sign-off's 150 ps
SPARE_RC_DIR ?= build/signoff/spare_rc
SPARE_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SPARE_TIGHT_ENV = SPARE_SIGNOFF_ODB=$(abspath $(SPARE_RC_DIR))/layout/final.odb \
  SPARE_SDC=$(abspath build/eco/constraints)/func.sdc SPARE_MAX_TRANSITION=1.0 SPARE_SLEW_MARGIN=3 \
  SPARE_SETUP_MARGIN=0.05 SPARE_CLOCK_SLEW=0.15 SPARE_CLOCK_MARGIN=0.005

# Passes of plan, placement and held route. An island whose tie net the
# router could not join without touching a held wire moves in the next pass,
# and its sites stay barred; the other islands keep their places.
SPARE_PASSES ?= 1 2 3 4 5 6
SPARE_PASS ?= 1
SPARE_PASS_DIR = $(SPARE_DIR)/pass$(SPARE_PASS)

SPARE_ENV = \
  SPARE_THREADS=$(SPARE_THREADS) \
  SPARE_LEFS="$(SPARE_LEFS)" \
  SPARE_FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
  SPARE_SIGNAL_LAYERS=met1-met4 \
  SPARE_CLOCK_LAYERS=met3-met4 \
  SPARE_GLOBAL_ROUTE_SETTINGS=$(abspath flow/global_route.tcl) \
  SPARE_ROUTE_ARGS="-droute_end_iter 20 -verbose 1" \
  SPARE_KEEPOUT_SCRIPT=$(abspath flow/keepout.tcl) \
  KEEPOUT_SIZE=350 \
  SPARE_PHYSICAL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2"

SPARE_RUN = $(SPARE_ENV) $(SPARE_LAYPNR) -exit -no_splash $(abspath eco/spare.tcl)
SPARE_PASS_RUN = SPARE_RESULTS=$(abspath $(SPARE_PASS_DIR)) $(SPARE_RUN)
SPARE_FINAL_RUN = SPARE_RESULTS=$(abspath $(SPARE_RESULTS)) $(SPARE_RUN)

.PHONY: spare spare-checks spare-signoff-check spare-clean

spare: $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v $(SPARE_LAYOUT)/final.gds $(SPARE_LAYOUT)/routed.png
	cat $(SPARE_RESULTS)/spare_figures.log

# One pass: the plan (the first from scratch, a later one from the pass
# before it), the spares on the production database, the router's copy and
# its route
ifeq ($(SPARE_PASS),1)
SPARE_PLAN_FROM =
else
SPARE_PLAN_FROM = --keep $(SPARE_DIR)/pass$(shell expr $(SPARE_PASS) - 1)
endif

$(SPARE_PASS_DIR)/islands.txt:
	mkdir -p $(SPARE_PASS_DIR)
	( time $(PYTHON) scripts/spare_islands.py plan $(SPARE_START_DEF) $(SPARE_LEFS) --out $(SPARE_PASS_DIR) \
	  $(SPARE_PLAN_ARGS) $(SPARE_PLAN_FROM) ) > $(SPARE_PASS_DIR)/plan.log 2>&1 \
	  || (tail -20 $(SPARE_PASS_DIR)/plan.log; false)
	grep -v '^spare_islands: added' $(SPARE_PASS_DIR)/plan.log | tail -9

$(SPARE_PASS_DIR)/1_place.odb: $(SPARE_PASS_DIR)/islands.txt
	rm -f $(SPARE_PASS_DIR)/spare_figures.log
	( time SPARE_STEP=place SPARE_INPUT=$(SPARE_START_ODB) SPARE_OUTPUT=$(abspath $@) \
	  SPARE_CELLS=$(abspath $(SPARE_PASS_DIR))/spare_cells.txt SPARE_FILL=$(abspath $(SPARE_PASS_DIR))/spare_fill.txt \
	  $(SPARE_PASS_RUN) ) > $(SPARE_PASS_DIR)/place.log 2>&1 || (tail -30 $(SPARE_PASS_DIR)/place.log; false)
	grep '^SPARE:' $(SPARE_PASS_DIR)/place.log

# The router's copy, checked in windows round the islands on its sibling
# that holds every net but the tie nets
$(SPARE_PASS_DIR)/2_held.def: $(SPARE_PASS_DIR)/1_place.odb
	grep -o '^spare_i[0-9]*_tie_lo' $(SPARE_PASS_DIR)/spare_ties.txt | LC_ALL=C sort > $(SPARE_PASS_DIR)/2_tie_nets.txt
	: > $(SPARE_PASS_DIR)/2_no_cells.txt
	( time $(PYTHON) scripts/eco_spots.py hold $(SPARE_PASS_DIR)/1_place.def $(SPARE_PASS_DIR)/2_tie_nets.txt \
	  $(SPARE_PASS_DIR)/2_no_cells.txt $(SPARE_PASS_DIR)/2_no_cells.txt $(SPARE_TECH_LEF) $(SPARE_CELL_LEF) \
	  $(SPARE_PASS_DIR)/2_held_new.def $(SPARE_PASS_DIR)/2_route_nets.txt ) > $(SPARE_PASS_DIR)/hold.log 2>&1 \
	  || (tail -5 $(SPARE_PASS_DIR)/hold.log; false)
	cmp $(SPARE_PASS_DIR)/2_tie_nets.txt $(SPARE_PASS_DIR)/2_route_nets.txt
	$(SPARE_KLAYOUT_PYTHON) scripts/def_geometry_diff.py $(SPARE_PASS_DIR)/1_place.def \
	  $(SPARE_PASS_DIR)/2_held_new_all.def "$(SPARE_LEFS)" \
	  "$$(awk '!/^#/ {printf "%.2f %.2f %.2f %.2f ", $$3 - 40, $$4 - 40, $$3 + 40, $$4 + 40}' $(SPARE_PASS_DIR)/islands.txt)" \
	  > $(SPARE_PASS_DIR)/held_geometry.log || (tail -5 $(SPARE_PASS_DIR)/held_geometry.log; false)
	tail -1 $(SPARE_PASS_DIR)/held_geometry.log
	rm $(SPARE_PASS_DIR)/2_held_new_all.def
	mv $(SPARE_PASS_DIR)/2_held_new.def $@

$(SPARE_PASS_DIR)/failed.txt: $(SPARE_PASS_DIR)/2_held.def
	( time SPARE_STEP=route SPARE_INPUT=$(abspath $<) SPARE_OUTPUT=$(abspath $(SPARE_PASS_DIR))/2_held_route.def \
	  SPARE_FAILED=$(abspath $@).new $(SPARE_PASS_RUN) ) > $(SPARE_PASS_DIR)/route.log 2>&1 \
	  || (tail -30 $(SPARE_PASS_DIR)/route.log; false)
	grep '^SPARE:' $(SPARE_PASS_DIR)/route.log
	mv $@.new $@

# Sign-off's own extraction of the production layout, one SPEF a corner
$(SPARE_RC_DIR)/parasitics/ss_100C_1v60.spef: $(SPARE_START_DEF)
	mkdir -p $(SPARE_DIR)
	( time signoff run $(SPARE_CONFIG) --only parasitics -D layout=build/eco/layout --out $(SPARE_RC_DIR) -j 2 ) \
	  > $(SPARE_DIR)/rc.log 2>&1 || (tail -20 $(SPARE_DIR)/rc.log; false)
	test -f $(SPARE_RC_DIR)/parasitics/tt_025C_1v80.spef -a -f $(SPARE_RC_DIR)/layout/final.odb

$(SPARE_DIR)/tight_nets.txt: $(SPARE_RC_DIR)/parasitics/ss_100C_1v60.spef eco/spare_tight_nets.tcl
	$(SPARE_TIGHT_ENV) SPARE_ROLE=slow SPARE_SPEF=$(abspath $<) SPARE_TIGHT_NETS=$(abspath $(SPARE_DIR))/tight_slow.txt \
	  SPARE_LIBS="$(SPARE_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIBS))" \
	  openroad -no_splash -exit -threads $(SPARE_THREADS) eco/spare_tight_nets.tcl > $(SPARE_DIR)/tight_slow.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/tight_slow.log; false)
	$(SPARE_TIGHT_ENV) SPARE_ROLE=typical SPARE_SPEF=$(abspath $(SPARE_RC_DIR))/parasitics/tt_025C_1v80.spef \
	  SPARE_TIGHT_NETS=$(abspath $(SPARE_DIR))/tight_typical.txt \
	  SPARE_LIBS="$(SPARE_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(abspath $(SRAM_LIBS))" \
	  openroad -no_splash -exit -threads $(SPARE_THREADS) eco/spare_tight_nets.tcl > $(SPARE_DIR)/tight_typical.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/tight_typical.log; false)
	grep -h '^SPARE:' $(SPARE_DIR)/tight_slow.log $(SPARE_DIR)/tight_typical.log
	sort -u $(SPARE_DIR)/tight_slow.txt $(SPARE_DIR)/tight_typical.txt > $@

# Passes until every tie net routes, then the last pass's plan and route
# become the stage's
SPARE_PLAN_FILES = islands.txt spare_cells.txt spare_fill.txt spare_ties.txt
SPARE_ROUTE_FILES = 1_place.def 1_before_drc.rpt 2_held_route.def 2_route_nets.txt

$(addprefix $(SPARE_DIR)/,$(SPARE_PLAN_FILES)) $(addprefix $(SPARE_RESULTS)/,$(SPARE_ROUTE_FILES)) &: \
  $(SPARE_START_DEF) $(SPARE_START_ODB) $(SPARE_DIR)/tight_nets.txt scripts/spare_islands.py eco/spare.tcl \
  scripts/eco_spots.py scripts/def_geometry_diff.py
	test -f $(SPARE_START_DEF) -a -f $(SPARE_START_ODB)
	rm -rf $(SPARE_DIR)/pass[0-9]* $(SPARE_LAYOUT)
	mkdir -p $(SPARE_RESULTS)
	for pass in $(SPARE_PASSES); do \
	  $(MAKE) --no-print-directory SPARE_PASS=$$pass $(SPARE_DIR)/pass$$pass/failed.txt || exit 1; \
	  last=$(SPARE_DIR)/pass$$pass; test -s $$last/failed.txt || break; \
	done; \
	if [ -s $$last/failed.txt ]; then echo "tie nets of $$(cat $$last/failed.txt | xargs) still fail"; exit 1; fi; \
	cp $(addprefix $$last/,$(SPARE_PLAN_FILES)) $(SPARE_DIR)/; \
	cp $(addprefix $$last/,$(SPARE_ROUTE_FILES)) $(SPARE_RESULTS)/; \
	cat $(SPARE_DIR)/pass[0-9]*/spare_figures.log > $(SPARE_RESULTS)/spare_figures.log

# The tie nets' new wiring into the placed DEF, which keeps every other
# net's wiring as it was
$(SPARE_RESULTS)/3_route.def: $(SPARE_RESULTS)/2_held_route.def
	$(PYTHON) scripts/eco_spots.py splice $(SPARE_RESULTS)/1_place.def $< $(SPARE_RESULTS)/2_route_nets.txt $@

$(SPARE_RESULTS)/3_route.odb: $(SPARE_RESULTS)/3_route.def
	( time SPARE_STEP=import SPARE_INPUT=$(abspath $<) SPARE_OUTPUT=$(abspath $@) $(SPARE_FINAL_RUN) ) \
	  > $(SPARE_DIR)/import.log 2>&1 || (tail -30 $(SPARE_DIR)/import.log; false)
	grep '^SPARE:' $(SPARE_DIR)/import.log

# The production layout's metal fill but where the tie wires came, the
# keep-out and the final views
$(SPARE_RESULTS)/5_fill.txt: $(SPARE_RESULTS)/3_route.def scripts/spare_fill.py
	$(PYTHON) scripts/spare_fill.py $(SPARE_START_DEF) $< $(SPARE_TECH_LEF) $(SPARE_PLATFORM)/fill.json $@

$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.v &: $(SPARE_RESULTS)/3_route.odb \
  $(SPARE_RESULTS)/5_fill.txt flow/keepout.tcl
	( time SPARE_STEP=finish SPARE_INPUT=$(abspath $<) SPARE_KEPT_FILL=$(abspath $(SPARE_RESULTS))/5_fill.txt \
	  $(SPARE_FINAL_RUN) ) > $(SPARE_DIR)/finish.log 2>&1 || (tail -30 $(SPARE_DIR)/finish.log; false)
	grep '^SPARE:' $(SPARE_DIR)/finish.log

$(SPARE_LAYOUT)/final.def: $(SPARE_RESULTS)/6_final.odb
	cp $(SPARE_RESULTS)/final_with_obstructions.def $@

$(SPARE_LAYOUT)/final.v: $(SPARE_RESULTS)/6_final.v
	cp $< $@

# The stream merge of the base flow, then the base's GDS finishing
$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	mkdir -p $(SPARE_LAYOUT)/logs/sky130hd/dufftown_scu/base
	( time $(LAYOUT_FLOW) WORK_HOME=$(abspath $(SPARE_LAYOUT)) do-gds ) > $(SPARE_DIR)/gds.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/gds.log; false)

$(SPARE_LAYOUT)/final.gds: $(SPARE_RESULTS)/6_final.gds $(SPARE_LAYOUT)/final.def scripts/gds_finish.py
	klayout -zz -r scripts/gds_finish.py -rd input=$(abspath $<) -rd def_file=$(abspath $(SPARE_LAYOUT)/final.def) \
	  -rd output=$(abspath $@) > $(SPARE_DIR)/gds_finish.log 2>&1 || (tail -20 $(SPARE_DIR)/gds_finish.log; false)

# Picture of the layout as the flow draws it, over exactly the die, with a
# box round each island
$(SPARE_LAYOUT)/routed.png: $(SPARE_LAYOUT)/final.def $(SPARE_DIR)/islands.txt eco/spare_picture.tcl \
  scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $(SPARE_DIR))/routed_raw.png \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" openroad -exit -no_splash eco/spare_picture.tcl > $(SPARE_DIR)/routed_picture.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/routed_picture.log; false)
	$(SPARE_KLAYOUT_PYTHON) scripts/spare_picture.py $(SPARE_DIR)/routed_raw.png $@ $(SPARE_DIR)/islands.txt \
	  "$$(sed -n 's/^SPARE: picture area //p' $(SPARE_DIR)/routed_picture.log)" $(SPARE_RADIUS)

# The project's own checks of the spares against the production layout
spare-checks:
	test -f $(SPARE_LAYOUT)/final.def -a -f $(SPARE_LAYOUT)/final.v
	$(PYTHON) scripts/spare_check.py $(SPARE_START_DEF) $(SPARE_LAYOUT)/final.def $(SPARE_LEFS) \
	  --islands $(SPARE_DIR)/islands.txt --netlist $(SPARE_LAYOUT)/final.v --production-netlist $(SPARE_START)/final.v \
	  --halo $(SPARE_HALO) --reach $(SPARE_REACH) --radius $(SPARE_RADIUS) --near $(SPARE_DOUBLE_NEAR) $(SPARE_GROUPS) \
	  $(SPARE_CHECK_ARGS) > $(SPARE_DIR)/spare_check.log; status=$$?; cat $(SPARE_DIR)/spare_check.log; \
	  test $$status -eq 0 || $(PYTHON) scripts/open_misses.py $(SPARE_DIR)/spare_check.log spare

spare-signoff-check: $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.gds
	signoff run $(SPARE_CONFIG) --only slack,electrical,frozen -j 2 --out $(SPARE_SIGNOFF_DIR)

spare-clean:
	rm -rf $(SPARE_DIR)
