# Metal-only change of the spare-cell revision: the patched pins move to
# their new nets on DEF text, and laypnr joins the changed nets in a copy
# where every other net is held (eco/eco.tcl's held, import and finish steps)

METAL_ECO_START ?= build/spare/layout
METAL_ECO_DIR ?= build/metal
METAL_ECO_PATCH ?= eco/metal/patch.txt
METAL_ECO_LAYOUT = $(METAL_ECO_DIR)/layout
METAL_ECO_RESULTS = $(METAL_ECO_LAYOUT)/results/sky130hd/dufftown_scu/base
METAL_ECO_WORK = $(METAL_ECO_DIR)/patch
METAL_ECO_CELLS_LEF = $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
METAL_ECO_TECH_LEF = $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef
METAL_ECO_RUN = $(ECO_ENV) ECO_RESULTS=$(abspath $(METAL_ECO_RESULTS)) $(ECO_LAYPNR) -exit -no_splash $(abspath eco/eco.tcl)

.PHONY: metal-eco metal-eco-picture

metal-eco: $(METAL_ECO_LAYOUT)/final.def $(METAL_ECO_LAYOUT)/final.gds $(METAL_ECO_LAYOUT)/final.v
	cat $(METAL_ECO_WORK)/picks.txt

# The free spare of each kind nearest to its anchor
$(METAL_ECO_WORK)/picks.txt: $(METAL_ECO_START)/final.def $(METAL_ECO_PATCH) scripts/metal_patch.py
	mkdir -p $(METAL_ECO_WORK)
	$(PYTHON) scripts/metal_patch.py pick $< $(METAL_ECO_PATCH) $@

$(METAL_ECO_WORK)/edit.def: $(METAL_ECO_WORK)/picks.txt
	$(PYTHON) scripts/metal_patch.py edit $(METAL_ECO_START)/final.def $(METAL_ECO_PATCH) $< $(METAL_ECO_CELLS_LEF) $@ \
	  $(METAL_ECO_WORK) > $(METAL_ECO_WORK)/edit.log 2>&1 || (cat $(METAL_ECO_WORK)/edit.log; false)
	cat $(METAL_ECO_WORK)/edit.log

# The router's copy holds every net but the changed ones. With
# METAL_ECO_NEIGHBOURS=1 the nets whose wiring crowds the patched cells and pins
# are released as well, with METAL_ECO_NEIGHBOURS=cells those over the
# patched cells alone.
# METAL_ECO_RELEASE lists points (x,y in um) where the held wiring shuts
# the changed nets in, and the nets with met1 or met2 within 1.5 um of one
# are released too.
METAL_ECO_NEIGHBOURS ?= 0
METAL_ECO_RELEASE ?=
METAL_ECO_HOLD_CELLS = $(if $(filter 1 cells,$(METAL_ECO_NEIGHBOURS)),$(METAL_ECO_WORK)/cells.txt,/dev/null)
METAL_ECO_HOLD_PINS = $(if $(filter 1,$(METAL_ECO_NEIGHBOURS)),$(METAL_ECO_WORK)/pins.txt,$(METAL_ECO_WORK)/release.txt)

$(METAL_ECO_WORK)/release.txt: FORCE
	mkdir -p $(@D)
	for point in $(METAL_ECO_RELEASE); do \
	  echo "$$point" | awk -F, '{printf "release load point %d %d\n", $$1 * 1000, $$2 * 1000}'; \
	done > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL_ECO_WORK)/held.def: $(METAL_ECO_WORK)/edit.def scripts/eco_spots.py $(METAL_ECO_WORK)/release.txt
	$(PYTHON) scripts/eco_spots.py hold $< $(METAL_ECO_WORK)/touched.txt $(METAL_ECO_HOLD_CELLS) $(METAL_ECO_HOLD_PINS) \
	  $(METAL_ECO_TECH_LEF) $(METAL_ECO_CELLS_LEF) $(METAL_ECO_WORK)/held_new.def $(METAL_ECO_WORK)/route.txt > $(METAL_ECO_WORK)/hold.log \
	  || (cat $(METAL_ECO_WORK)/hold.log; false)
	cat $(METAL_ECO_WORK)/hold.log
	rm $(METAL_ECO_WORK)/held_new_all.def
	mv $(METAL_ECO_WORK)/held_new.def $@

$(METAL_ECO_WORK)/held_route.def: $(METAL_ECO_WORK)/held.def
	mkdir -p $(METAL_ECO_RESULTS)
	( time ECO_STEP=held ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) \
	  ECO_FIRST_NETS=$(abspath $(METAL_ECO_WORK))/touched.txt $(METAL_ECO_RUN) ) > $(METAL_ECO_WORK)/held_route.log 2>&1 \
	  || (tail -30 $(METAL_ECO_WORK)/held_route.log; false)
	grep '^ECO:' $(METAL_ECO_WORK)/held_route.log

$(METAL_ECO_WORK)/route.def: $(METAL_ECO_WORK)/held_route.def scripts/eco_spots.py
	$(PYTHON) scripts/eco_spots.py splice $(METAL_ECO_WORK)/edit.def $< $(METAL_ECO_WORK)/route.txt $@

# The spliced layout as the database again; the import step fails on any
# router violation more than the spare revision's own rule check found
METAL_ECO_START_DRC ?= $(dir $(METAL_ECO_START))layout/results/sky130hd/dufftown_scu/base/3_route_drc.rpt

$(METAL_ECO_RESULTS)/4_route.odb: $(METAL_ECO_WORK)/route.def
	mkdir -p $(METAL_ECO_RESULTS)
	cp $(METAL_ECO_START_DRC) $(METAL_ECO_RESULTS)/4_spot_before_drc.rpt
	( time ECO_STEP=import ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) $(METAL_ECO_RUN) ) \
	  > $(METAL_ECO_WORK)/import.log 2>&1 || (tail -30 $(METAL_ECO_WORK)/import.log; false)
	grep '^ECO:' $(METAL_ECO_WORK)/import.log

# Metal fill, the keep-out and the final views; every gap already holds a filler
$(METAL_ECO_RESULTS)/6_final.odb $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_RESULTS)/6_final.v &: $(METAL_ECO_RESULTS)/4_route.odb \
  flow/keepout.tcl
	( time ECO_STEP=finish ECO_INPUT=$(abspath $<) $(METAL_ECO_RUN) ) > $(METAL_ECO_WORK)/finish.log 2>&1 \
	  || (tail -30 $(METAL_ECO_WORK)/finish.log; false)
	tail -4 $(METAL_ECO_WORK)/finish.log

$(METAL_ECO_LAYOUT)/final.def: $(METAL_ECO_RESULTS)/6_final.odb
	cp $(METAL_ECO_RESULTS)/final_with_obstructions.def $@

$(METAL_ECO_LAYOUT)/final.v: $(METAL_ECO_RESULTS)/6_final.v
	cp $< $@

$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_RESULTS)/6_final.def
	mkdir -p $(METAL_ECO_LAYOUT)/logs/sky130hd/dufftown_scu/base
	$(LAYOUT_FLOW) WORK_HOME=$(abspath $(METAL_ECO_LAYOUT)) do-gds > $(METAL_ECO_WORK)/gds.log 2>&1 \
	  || (tail -20 $(METAL_ECO_WORK)/gds.log; false)

$(METAL_ECO_LAYOUT)/final.gds: $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_LAYOUT)/final.def scripts/gds_finish.py
	klayout -zz -r scripts/gds_finish.py -rd input=$(abspath $<) -rd def_file=$(abspath $(METAL_ECO_LAYOUT)/final.def) \
	  -rd output=$(abspath $@) > $(METAL_ECO_WORK)/gds_finish.log 2>&1 || (tail -20 $(METAL_ECO_WORK)/gds_finish.log; false)

metal-eco-picture: $(METAL_ECO_LAYOUT)/routed.png

$(METAL_ECO_LAYOUT)/routed.png: $(METAL_ECO_LAYOUT)/final.def $(LAYOUT_PICTURE_TCL)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  openroad -exit -no_splash $(LAYOUT_PICTURE_TCL) > $(METAL_ECO_WORK)/routed_picture.log 2>&1

# Slack, transition and the metal-only claim, before any whole sign-off
.PHONY: metal-signoff-check
metal-signoff-check: $(METAL_ECO_LAYOUT)/final.def $(METAL_ECO_LAYOUT)/final.gds
	signoff run signoff/$(TOP)_metal.toml --only slack,electrical,frozen -j 2 --out build/signoff/metal_check
