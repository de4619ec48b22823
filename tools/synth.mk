# Synthesis and equivalence

SYNTH_DIR := build/synth
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DEFINES ?=
TRIAL_DIR := build/synth_trial
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS := $(SRAM_NAMES:%=build/views/%.lef)
SRAM_LIBS := $(SRAM_NAMES:%=build/views/%_TT_1p8V_25C.lib)
SYNTH_INPUTS := $(RTL) tools/synth.tcl constraints/func.sdc $(SRAM_LEFS) $(SRAM_LIBS)

# The scan outputs are tied low until the chains are stitched, and the
# equivalence check compares functional mode only, so they are taken off.
DROP_SCAN_OUT := perl -0777 -pe 's/^(module\s+\w+\s*\([^;]*?),\s*scan_out\b/$$1/m; s/^(\s*)output\s+(\[15:0\]\s+)?scan_out\s*;/$$1wire $$2scan_out;/m'

.PHONY: views synth synth-trial equiv equiv-routed fast-synth fast-equiv fast-equiv-routed

views: $(SRAM_LEFS) $(SRAM_LIBS)

$(SRAM_LEFS) $(SRAM_LIBS) &: scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL) >$(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -h "FLOW-040\|FLOW-046" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt

# Trial sizes only, for example make synth-trial WINDOW_DEPTH=32
synth-trial: $(SYNTH_INPUTS)
	test -n "$(WINDOW_DEPTH)"
	rm -rf $(TRIAL_DIR)/depth_$(WINDOW_DEPTH)
	mkdir -p $(TRIAL_DIR)/depth_$(WINDOW_DEPTH)
	gatesyn tools/synth.tcl $(TRIAL_DIR)/depth_$(WINDOW_DEPTH) WINDOW_DEPTH=$(WINDOW_DEPTH) $(RTL) \
	  >$(TRIAL_DIR)/depth_$(WINDOW_DEPTH)/synth.log 2>&1 || (tail -20 $(TRIAL_DIR)/depth_$(WINDOW_DEPTH)/synth.log; false)
	cat $(TRIAL_DIR)/depth_$(WINDOW_DEPTH)/counts.txt

# The checker refuses inputs reached through a link or lying beside its job,
# so it runs in the real folder with its inputs one level down.
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(EQUIV_NETLIST) tools/eqcheck/$(TOP).yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) --ignore-assertions --remove-port scan_out $(addprefix -D ,$(EQUIV_DEFINES)) \
	  --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) >$(EQUIV_DIR)/ref.log 2>&1 \
	  || (cat $(EQUIV_DIR)/ref.log; false)
	$(DROP_SCAN_OUT) $(EQUIV_NETLIST) >$(EQUIV_DIR)/in/$(TOP).v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(SRAM_LIBS) $(EQUIV_DIR)/in/
	cp tools/eqcheck/$(TOP).yaml $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml >eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@

# The routed netlist, with its scan chains and repair buffers, against the RTL
equiv-routed:
	test -f build/layout/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/layout/final.v EQUIV_DIR=build/equiv_routed

# The 125 MHz speed grade: its define and constraints, its own folders
FAST_SYNTH_DIR := build/fast/synth
FAST_SYNTH_INPUTS := $(SYNTH_INPUTS) constraints/fast/func.sdc

fast-synth: $(FAST_SYNTH_DIR)/$(TOP).v

$(FAST_SYNTH_DIR)/$(TOP).v: $(FAST_SYNTH_INPUTS)
	rm -rf $(FAST_SYNTH_DIR)
	mkdir -p $(FAST_SYNTH_DIR)
	SYNTH_SDC=constraints/fast/func.sdc SYNTH_DEFINES=SCU_FAST gatesyn tools/synth.tcl $(FAST_SYNTH_DIR) $(RTL) \
	  >$(FAST_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(FAST_SYNTH_DIR)/synth.log; false)
	grep -h "FLOW-040\|FLOW-046" $(FAST_SYNTH_DIR)/synth.log
	cat $(FAST_SYNTH_DIR)/counts.txt

fast-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FAST_SYNTH_DIR)/$(TOP).v EQUIV_DIR=build/fast/equiv \
	  EQUIV_STAGES=$(FAST_SYNTH_DIR)/stages EQUIV_DEFINES=SCU_FAST

fast-equiv-routed:
	test -f build/fast/eco/layout/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/fast/eco/layout/final.v EQUIV_DIR=build/fast/equiv_routed \
	  EQUIV_STAGES=$(FAST_SYNTH_DIR)/stages EQUIV_DEFINES=SCU_FAST
