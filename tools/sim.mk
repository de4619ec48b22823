# Four-state simulation: no control output unknown after the resets

XCHECK_DIR := build/xcheck
XCHECK_TB := tests/xcheck/scu_reset_x_tb.sv

.PHONY: xcheck xcheck-rtl xcheck-netlist

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(RTL) $(XCHECK_TB) $(SRAM_MODELS)
	mkdir -p $(XCHECK_DIR)
	poppy sim $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(XCHECK_TB) --top scu_reset_x_tb --seed 1 \
	  >$(XCHECK_DIR)/rtl.log 2>&1; status=$$?; grep -v warning $(XCHECK_DIR)/rtl.log | tail -3; \
	  test $$status -eq 0 && grep -q '^PASS' $(XCHECK_DIR)/rtl.log

# The netlist runs from unknown with the kit's cell models and no delays
xcheck-netlist: $(SYNTH_DIR)/$(TOP).v $(XCHECK_TB) $(SRAM_MODELS)
	mkdir -p $(XCHECK_DIR)
	poppy sim -nospecify $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_DIR)/$(TOP).v $(XCHECK_TB) --top scu_reset_x_tb --seed 1 \
	  >$(XCHECK_DIR)/netlist.log 2>&1; status=$$?; grep -v warning $(XCHECK_DIR)/netlist.log | tail -3; \
	  test $$status -eq 0 && grep -q '^PASS' $(XCHECK_DIR)/netlist.log
