# Metal revision: unit testbenches, synthesis and equivalence of the patched
# RTL in build/metal (copies made by eco/metal.mk)

METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_UNITS := $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv))

.PHONY: metal-unit metal-synth metal-equiv

# make metal-unit (or metal-unit-scu_control)
metal-unit: $(addprefix metal-unit-,$(METAL_UNITS))

metal-unit-%: $(METAL_DIR)/tests/unit/%_tb.sv $(METAL_RTL) $(SRAM_MODELS)
	mkdir -p $(METAL_DIR)/unit/$*
	poppy sim $(SIM_OPTIONS) $(CELL_MODELS) $(SRAM_MODELS) $(METAL_RTL) $< --top $*_tb +seed=1 \
	  >$(METAL_DIR)/unit/$*/run.log 2>&1; status=$$?; grep -v warning $(METAL_DIR)/unit/$*/run.log | tail -3; \
	  test $$status -eq 0
	grep -q '^PASS' $(METAL_DIR)/unit/$*/run.log

# The released synthesis and equivalence rules, on the copies and in folders
# of their own
METAL_MAKE = $(MAKE) --no-print-directory RTL="$(METAL_RTL)" SYNTH_DIR=$(METAL_SYNTH_DIR)

metal-synth: $(METAL_RTL)
	$(METAL_MAKE) synth

metal-equiv: metal-synth
	$(METAL_MAKE) equiv EQUIV_NETLIST=$(METAL_SYNTH_DIR)/$(TOP).v EQUIV_STAGES=$(METAL_SYNTH_DIR)/stages \
	  EQUIV_DIR=$(METAL_DIR)/equiv

# Bursts of large records on the patched RTL (tools/sim.mk)
burst-metal: $(METAL_RTL)
	$(MAKE) --no-print-directory burst BURST_RUN=metal RTL="$(METAL_RTL)"
