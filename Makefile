# Dufftown-SCU build

SHELL := /bin/bash
TOP := dufftown_scu
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3
JOBS ?= 8
# Whole sign-off runs at five jobs, as the recorded runs were made
# (base-final, eco-final), which leaves memory for the layout tools
SIGNOFF_JOBS ?= 5

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CELLS_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(CELLS_DIR)/primitives.v $(CELLS_DIR)/sky130_fd_sc_hd.v
SRAM_MODELS := $(wildcard tb/models/*.v)

.PHONY: all model-test lint sim-verilator FORCE signoff-function layout-signoff check-targets early ci signoff signoff-clock-reports signoff-power-sources release clean

all: ci

-include tools/synth.mk
-include tools/layout.mk
-include tools/handoff.mk
-include tools/sim.mk
-include tools/eco.mk
-include tools/spare.mk
include eco/metal.mk
-include tools/metal.mk
-include tools/metal_eco.mk

# reference model
model-test:
	$(PYTHON) -m pytest -q model

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(CELL_MODELS) $(SRAM_MODELS) $(RTL)

# Bench settings for make sim and make unit (tools/sim.mk). The period is the
# capture clock's, and a speed grade adds its define (make sim SIM_DEFINES=NAME).
TEST ?= traffic
SIM_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_DEFINES ?=

# testbench in Verilator, as sign-off runs it: make sim-verilator TEST=traffic
SIM_VERILATOR_DIR := build/sim/verilator

# The defines are kept in a file that changes only with them, so that a
# change of speed grade rebuilds the model.
$(SIM_VERILATOR_DIR)/defines.txt: FORCE
	mkdir -p $(@D)
	echo '$(SIM_DEFINES)' | cmp -s - $@ || echo '$(SIM_DEFINES)' >$@

$(SIM_VERILATOR_DIR)/Vscu_tb: $(RTL) $(BENCH) $(SRAM_MODELS) $(SIM_VERILATOR_DIR)/defines.txt
	verilator --binary --timing -Wno-fatal -j $(JOBS) --Mdir $(SIM_VERILATOR_DIR) --top-module scu_tb \
	  $(addprefix +define+,$(SIM_DEFINES)) $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(BENCH) \
	  >$(SIM_VERILATOR_DIR)/build.log 2>&1 || (tail -30 $(SIM_VERILATOR_DIR)/build.log; false)

sim-verilator: $(SIM_VERILATOR_DIR)/Vscu_tb
	$< +test=$(TEST) $(ARGS) +period_ns=$(SIM_PERIOD_NS)

# sign-off groups that need only the sources
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the routed layout's placement, macros, grid, routing and slack, as sign-off
# judges them; a miss fails unless signoff/pending lists it
layout-signoff: finish
	signoff run $(CONFIG) --only placement,macros,grid,routing,constrained,slack -j $(JOBS) --out build/signoff/layout

# targets that sign-off does not measure: transition of the clock tree and
# flop-driven nets against the production 1.0 ns, and the hold-buffer share
check-targets:
	test -f build/layout/final_report.txt
	$(PYTHON) scripts/check_targets.py build/layout/final_report.txt

# The 125 MHz speed grade, built by the same layout rules in its own folder
# from the settings and scripts of flow/fast and its own netlist. The netlist
# and the SRAM views are named by their full paths, which match none of the
# rules that make them, so the sub-make never reruns synthesis.
FAST_CONFIG := signoff/$(TOP)_fast.toml
FAST_NETLIST := build/fast/synth/$(TOP).v
FAST_LAYOUT = $(MAKE) --no-print-directory LAYOUT_DIR=build/fast/layout LAYOUT_NETLIST=$(abspath $(FAST_NETLIST)) \
  LAYOUT_SDC=constraints/fast/func.sdc LAYOUT_SCRIPTS=flow/fast LAYOUT_VIEWS=$(abspath build/views)
FAST_TARGETS = fast-floorplan fast-place fast-cts fast-grt fast-route fast-finish

.PHONY: $(FAST_TARGETS) fast-layout-clean fast-early fast-layout-signoff fast-check-targets fast-check-floorplan \
  fast-check-routed fast-route-check fast-route-verdict

$(FAST_TARGETS): $(FAST_NETLIST) views
	$(FAST_LAYOUT) $(patsubst fast-%,%,$@)

# Floorplan check of the placed and the routed layout. A miss passes only
# where signoff/pending lists it under fast_floorplan_ and its first word.
fast-check-floorplan fast-check-routed: fast-check-%: $(FAST_NETLIST) views
	mkdir -p build/fast
	$(FAST_LAYOUT) check-$* >build/fast/check_$*.log 2>&1; status=$$?; grep -E '^(ok|MISS|FLOOR)' build/fast/check_$*.log; \
	  test $$status -eq 0 || $(PYTHON) scripts/open_misses.py build/fast/check_$*.log fast_floorplan

# The detailed router's violations on the speed grade. The route stage
# stops with an error where nets stay unrouted, so its verdict is read from
# the router's own log and violation report, and whatever is left passes only
# where signoff/pending lists it as fast_route_violations.
FAST_ROUTE_LOG := build/fast/layout/logs/sky130hd/dufftown_scu/base/5_2_route.log
FAST_ROUTE_REPORT := build/fast/layout/reports/sky130hd/dufftown_scu/base/5_route_drc.rpt

fast-route-check: $(FAST_NETLIST) views
	mkdir -p build/fast
	$(FAST_LAYOUT) route; echo $$? >build/fast/route_status
	$(MAKE) --no-print-directory fast-route-verdict

fast-route-verdict:
	test -f $(FAST_ROUTE_LOG) && test -f $(FAST_ROUTE_REPORT)
	grep -q 'Elapsed time' $(FAST_ROUTE_LOG)
	count=$$(grep -c 'violation type' $(FAST_ROUTE_REPORT)); \
	  unrouted=$$(grep -c 'Design has unrouted nets' $(FAST_ROUTE_LOG)); \
	  status=$$(cat build/fast/route_status 2>/dev/null || echo 0); \
	  if [ $$status -ne 0 ] && [ $$unrouted -eq 0 ]; then echo "route stage failed, exit $$status"; exit 1; fi; \
	  echo "router violations $$count, unrouted nets reported $$unrouted"; \
	  if [ $$count -gt 0 ] || [ $$unrouted -gt 0 ]; then \
	    printf 'MISS violations %s left by the detailed router, unrouted nets %s\nROUTE CHECK FAILED\n' \
	      $$count $$unrouted >build/fast/route_check.log; \
	    $(PYTHON) scripts/open_misses.py build/fast/route_check.log fast_route; \
	  fi

fast-layout-clean:
	$(FAST_LAYOUT) layout-clean

# The speed grade's last transition and setup misses are mended on its routed
# database by the production ECO's stage (rounds on sign-off's own
# extraction and timer), against the speed grade's constraints as they are.
# No crowded spot is declared: with the junction east of the west columns
# as one, six long nets over the limit waited for the crowded-spot round,
# whose held route then added router violations, while the rounds' own
# incremental routes closed. The tool's own
# setup repair was taken back on this layout (worse once timed in full), so
# setup is mended by laying straight the runs of buffers that carry a failing
# path out of its way and back.
FAST_ECO = $(FAST_LAYOUT) ECO_BASE_DIR=build/fast/layout ECO_DIR=build/fast/eco ECO_CONFIG=$(FAST_CONFIG) \
  ECO_RC_DIR=build/signoff/fast_eco_rc ECO_SIGNOFF_DIR=build/signoff/fast_eco_slack ECO_EQUIV_DIR=build/fast/equiv_eco \
  ECO_SDC_SOURCE=constraints/fast ECO_SDC_PATCH= ECO_SETUP_REPAIR=0 ECO_DETOUR_RATIO=2 ECO_CROWDED_SPOTS=

.PHONY: fast-eco fast-eco-slack fast-eco-checks
fast-eco: fast-finish
	$(FAST_ECO) eco eco-picture

# What the ECO changed against the routed layout, and the hold buffers of
# both as a share of the cell area
fast-eco-checks:
	$(FAST_ECO) eco-checks

fast-eco-slack: fast-eco
	signoff run $(FAST_CONFIG) --only slack,electrical -j $(JOBS) --out build/signoff/fast_eco_slack

fast-early: fast-place
	signoff run $(FAST_CONFIG) --early build/fast/layout/placed.def --out build/signoff/fast_early

fast-layout-signoff: fast-eco
	signoff run $(FAST_CONFIG) --only placement,macros,grid,routing,constrained,slack -j $(JOBS) \
	  --out build/signoff/fast_layout

fast-check-targets:
	test -f build/fast/layout/final_report.txt
	$(PYTHON) scripts/check_targets.py build/fast/layout/final_report.txt

# constraints and taps on the placed layout
early: build/layout/placed.def
	signoff run $(CONFIG) --early build/layout/placed.def --out build/signoff/early

ci:
	bash .ci/run

# Every result from a clean checkout: the base revision to GDS with its whole
# sign-off, then the production ECO on the base's routed database with its
# own, then the speed grade's layout, the spare-cell stage on the production
# database and the metal change on the spare revision's, each with its own,
# the project's own checks of what sign-off does not measure, and the three
# released layouts byte for byte
signoff-power-sources: build/layout/final.def
	$(PYTHON) scripts/power_sources.py build/layout/final.def signoff/power_sources.toml
	git diff --exit-code signoff/power_sources.toml

signoff: finish
	status=0; \
	$(MAKE) signoff-power-sources || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP) || status=1; \
	$(MAKE) xcheck scan-shift check-floorplan check-routed check-targets || status=1; \
	$(MAKE) eco || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_eco || status=1; \
	$(MAKE) eco-checks equiv-eco || status=1; \
	$(MAKE) fast-eco || status=1; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_fast || status=1; \
	$(MAKE) fast-xcheck fast-scan-shift fast-check-floorplan fast-check-routed fast-check-targets fast-eco-checks \
	  fast-equiv-routed || status=1; \
	$(MAKE) spare || status=1; \
	signoff run signoff/$(TOP)_spare.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_spare || status=1; \
	$(MAKE) spare-checks spare-scan-shift spare-equiv-routed || status=1; \
	$(MAKE) metal-sources metal-synth metal-eco || status=1; \
	signoff run signoff/$(TOP)_metal.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_metal || status=1; \
	$(MAKE) metal-scan-shift metal-equiv-routed || status=1; \
	$(MAKE) released-layouts signoff-clock-reports || status=1; \
	exit $$status

# The three released layouts, byte for byte
released-layouts:
	sha256sum -c runs/released-layouts.sha256

# Scan shift and the routed netlist's equivalence on the two revisions with
# spare cells, the metal revision's against its patched RTL
.PHONY: released-layouts spare-scan-shift spare-equiv-routed metal-scan-shift metal-equiv-routed
spare-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/spare/scan SCAN_NETLIST=build/spare/layout/final.v

spare-equiv-routed:
	test -f build/spare/layout/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/spare/layout/final.v EQUIV_DIR=build/spare/equiv_routed

metal-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/metal/scan SCAN_NETLIST=build/metal/layout/final.v

metal-equiv-routed: $(METAL_RTL)
	test -f build/metal/layout/final.v
	$(MAKE) --no-print-directory equiv RTL="$(METAL_RTL)" EQUIV_NETLIST=build/metal/layout/final.v \
	  EQUIV_STAGES=build/metal/synth/stages EQUIV_DIR=build/metal/equiv_routed

# The clock report of each configuration, on its final layout and sign-off's
# parasitics, per domain, window and SRAM at each corner (build/clock_report)
signoff-clock-reports:
	status=0; \
	$(MAKE) clock-report CLOCK_OUT=build/clock_report/base || status=1; \
	$(MAKE) clock-report CLOCK_LAYOUT=build/eco/layout CLOCK_PARASITICS=build/signoff/$(TOP)_eco/parasitics \
	  CLOCK_SDC=build/eco/constraints/func.sdc CLOCK_OUT=build/clock_report/production || status=1; \
	$(MAKE) clock-report CLOCK_LAYOUT=build/fast/eco/layout CLOCK_PARASITICS=build/signoff/$(TOP)_fast/parasitics \
	  CLOCK_SDC=constraints/fast/func.sdc CLOCK_REPORT_GROUPS=$(abspath scripts/fast_clock_groups.tcl) \
	  CLOCK_OUT=build/clock_report/fast || status=1; \
	$(MAKE) clock-report CLOCK_LAYOUT=build/spare/layout CLOCK_PARASITICS=build/signoff/$(TOP)_spare/parasitics \
	  CLOCK_SDC=build/eco/constraints/func.sdc CLOCK_OUT=build/clock_report/spare || status=1; \
	CLOCK_REPORT_LEAVES="$(METAL_CLOCK_LEAVES)" $(MAKE) clock-report CLOCK_LAYOUT=build/metal/layout \
	  CLOCK_PARASITICS=build/signoff/$(TOP)_metal/parasitics CLOCK_SDC=build/eco/constraints/func.sdc \
	  CLOCK_REPORT_GROUPS=$(abspath scripts/leaf_clock_groups.tcl) CLOCK_OUT=build/clock_report/metal || status=1; \
	exit $$status

# The clock nets of the metal revision that gained a sink
METAL_CLOCK_LEAVES = clknet_10_56__f_cap_clk metal_capture_clock clknet_leaf_1_hclk

# Releases: sign-off's release bars on every configuration, after make
# signoff has built them; nothing may be open
release:
	status=0; \
	signoff run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_release || status=1; \
	signoff run signoff/$(TOP)_eco.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_eco_release \
	  || status=1; \
	signoff run $(FAST_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_fast_release || status=1; \
	signoff run signoff/$(TOP)_spare.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_spare_release \
	  || status=1; \
	signoff run signoff/$(TOP)_metal.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_metal_release \
	  || status=1; \
	exit $$status

clean:
	rm -rf build/sim build/synth build/layout build/equiv build/equiv_routed build/eco build/equiv_eco build/handoff build/signoff
