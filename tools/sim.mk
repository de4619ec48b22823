# Testbench and unit testbenches

SIM_THREADS ?= 4
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(addprefix +define+,$(SIM_DEFINES))

.PHONY: sim unit

# testbench on the RTL, one run: make sim TEST=traffic ARGS=+seed=2
# The bench ends a hung run with a failure but without an error, so the
# exit status alone is not enough and BENCH PASS is required as well.
sim: $(RTL) $(BENCH) $(SRAM_MODELS)
	mkdir -p build/sim
	poppy sim $(SIM_OPTIONS) $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(BENCH) --top scu_tb \
	  +test=$(TEST) $(ARGS) +period_ns=$(SIM_PERIOD_NS) >build/sim/$(TEST).log 2>&1; status=$$?; \
	  grep -v warning build/sim/$(TEST).log; test $$status -eq 0
	grep -q '^BENCH PASS' build/sim/$(TEST).log

# unit testbenches: make unit (or unit-scu_control)
UNITS := $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv))

unit: $(addprefix unit-,$(UNITS))

unit-%: tests/unit/%_tb.sv $(RTL) $(SRAM_MODELS)
	mkdir -p build/unit/$*
	poppy sim $(SIM_OPTIONS) $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $< --top $*_tb +seed=1 \
	  >build/unit/$*/run.log 2>&1; status=$$?; grep -v warning build/unit/$*/run.log | tail -3; test $$status -eq 0
	grep -q '^PASS' build/unit/$*/run.log

# Four-state simulation: no control output unknown after the resets

XCHECK_DIR ?= build/xcheck
XCHECK_TB := tests/xcheck/scu_reset_x_tb.sv
XCHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
XCHECK_DEFINES ?=

.PHONY: xcheck xcheck-rtl xcheck-netlist

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(RTL) $(XCHECK_TB) $(SRAM_MODELS)
	mkdir -p $(XCHECK_DIR)
	poppy sim $(addprefix +define+,$(XCHECK_DEFINES)) $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(XCHECK_TB) \
	  --top scu_reset_x_tb --seed 1 \
	  >$(XCHECK_DIR)/rtl.log 2>&1; status=$$?; grep -v warning $(XCHECK_DIR)/rtl.log | tail -3; \
	  test $$status -eq 0 && grep -q '^PASS' $(XCHECK_DIR)/rtl.log

# The netlist runs from unknown with the kit's cell models and no delays
xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_TB) $(SRAM_MODELS)
	mkdir -p $(XCHECK_DIR)
	poppy sim -nospecify $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLIST) $(XCHECK_TB) --top scu_reset_x_tb --seed 1 \
	  >$(XCHECK_DIR)/netlist.log 2>&1; status=$$?; grep -v warning $(XCHECK_DIR)/netlist.log | tail -3; \
	  test $$status -eq 0 && grep -q '^PASS' $(XCHECK_DIR)/netlist.log

# Scan shift through every chain of the routed netlist, from unknown state.
# The flops that the chains pass through must be every scan flop there is,
# but for spare flops whose clock is still tied.
SCAN_DIR ?= build/scan
SCAN_TB := tests/scan/scu_scan_tb.sv
SCAN_NETLIST ?= build/layout/final.v

.PHONY: scan-shift

scan-shift: $(SCAN_TB) $(SRAM_MODELS)
	test -f $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	poppy sim -nospecify $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_TB) --top scu_scan_tb --seed 1 \
	  >$(SCAN_DIR)/shift.log 2>&1; status=$$?; grep -v warning $(SCAN_DIR)/shift.log | tail -18; test $$status -eq 0
	grep -q '^PASS' $(SCAN_DIR)/shift.log
	chained=$$(sed -n 's/^CHAIN FLOPS //p' $(SCAN_DIR)/shift.log); \
	  present=$$(grep -cE '^ *sky130_fd_sc_hd__s(e)?df[a-z]*_[0-9]+ ' $(SCAN_NETLIST)); \
	  unused=$$($(PYTHON) scripts/unused_spare_flops.py $(SCAN_NETLIST)) || exit 1; \
	  echo "scan flops in the netlist $$present, unused spares $$unused, on chains $$chained"; \
	  test "$$chained" -eq "$$((present - unused))"

# The same checks on the 125 MHz speed grade, its RTL with its define and
# its own netlists
.PHONY: fast-xcheck fast-scan-shift

fast-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=build/fast/xcheck XCHECK_DEFINES=SCU_FAST \
	  XCHECK_NETLIST=build/fast/synth/$(TOP).v

fast-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/fast/scan SCAN_NETLIST=build/fast/eco/layout/final.v

# Bursts of large records against the throughput requirement (one run each
# for the released RTL, the speed grade and the metal revision's RTL):
# make burst, make burst BURST_RUN=fast SIM_DEFINES=SCU_FAST SIM_PERIOD_NS=8.0
# The run passes where it prints BURST CHECK PASSED, or where every MISS that
# it prints is listed in signoff/pending under throughput_ and its first word.
# An ERROR (a stated burst figure not met, drops within the stated limit, a
# register that reads X, a capture that does not start or stop) fails it.
BURST_TB := tests/burst/scu_burst_tb.sv
BURST_RUN ?= base

.PHONY: burst burst-fast burst-metal burst-all

burst: $(RTL) $(SRAM_MODELS) $(BURST_TB)
	mkdir -p build/burst
	poppy sim $(SIM_OPTIONS) $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(BURST_TB) --top scu_burst_tb --seed 1 \
	  +period_ns=$(SIM_PERIOD_NS) >build/burst/$(BURST_RUN).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|MISS|ERROR|BURST)' build/burst/$(BURST_RUN).log; test $$status -eq 0
	grep -q '^BURST CHECK PASSED' build/burst/$(BURST_RUN).log || \
	  $(PYTHON) scripts/open_misses.py build/burst/$(BURST_RUN).log throughput

burst-fast:
	$(MAKE) --no-print-directory burst BURST_RUN=fast SIM_DEFINES=SCU_FAST SIM_PERIOD_NS=8.0

burst-all: burst burst-fast burst-metal
