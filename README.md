# Dufftown-SCU

Dufftown-SCU is the state-mode compressed-storage block of a deep-memory
logic-analyzer acquisition ASIC. It takes one 160-bit state vector a cycle at
108 MHz, folds repeated vectors into runs, codes each 16-bit group against a
move-to-front window and a two-way dictionary in SRAM, packs the records into
128-bit words and holds them in a 512-word SRAM staging buffer until the
memory controller takes them. Control is an AHB-Lite slave at 50 MHz. The
block is one flat level in sky130hd with fourteen SRAMs, and it is not yet
signed off.

![Placed layout](doc/images/layout.png)

The picture is the placed layout of commit f57c695's scripts as rearranged
later (run `route-55`): ten dictionary SRAMs in the west block and north row,
the four staging SRAMs on the south edge with the link channel between them,
and the keep-out at the north-east corner.

## Targets and results

Figures name the run and the commit of the design that made them. Slacks are
at the slow corner (ss, 1.60 V, 100 C) with 5% OCV unless noted.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Capture clock | 108 MHz (9.259 ns) | constrained; placed worst setup slack +0.274 ns | first placement, f57c695 |
| Fabric clock | 50 MHz, asynchronous | constrained, crossings bounded by maximum delay | early sign-off, f57c695 |
| Scan shift | 25 MHz, 16 chains | constrained; 15 chains of 1,196 flops on `cap_clk`, one of 171 on `hclk` | floorplan check, f57c695 |
| Setup uncertainty | 3% of the period | 0.278, 0.6 and 1.2 ns in the constraints | early sign-off `sdc` PASS |
| Hold uncertainty | 40 ps | 40 ps in the constraints | early sign-off `sdc` PASS |
| Max transition | 1.5 ns (base) | 1.5 ns limit; not yet measured on a routed layout | open |
| Hold buffers | under 2% of cell area after the ECO | not yet measured | open |
| Port budgets | st 4.2, ts 4.6, mc 3.7, AHB 10 ns | in the constraints, from the mean clock arrival | early sign-off `sdc` PASS |
| Starting utilization | 55% | 55.1% | floorplan check, f57c695 |
| Outline | about 1.3:1 | 2528.16 x 1947.52 um die (1.30:1) | floorplan, f57c695 |
| Cells | about 75,000 | 69,277 synthesized at `WINDOW_DEPTH` 64 | `synth-depth`, 42837bd |
| SRAMs | 14 | 14 | synthesis |
| Throughput | one vector a cycle | 1000 vectors per thousand offered | bench `workload`, sign-off `bench` PASS |
| Static IR drop | 3% per rail | not yet run | open |
| Keep-out | 350 um square, north-east | no cells, routing blockage on every layer, grid stopped | floorplan check, f57c695 |
| Signal layers | met1 to met4, grid on met5 | set in the flow | floorplan check |

## Status

Closed: the specification and plan (`doc/`), the reference model, the RTL
of every unit at full size, the self-checking testbench with twelve runs
(sign-off `bench` PASS, `coverage` PASS, `mutants` PASS with survivors under
work), the constraints for both modes (`--early` PASS on the placed DEF),
synthesis with its equivalence proof, the four-state reset check on RTL and
netlist, and the flow through placement with its floorplan check.

Open: global routing at 55% starting utilization overflows (run
`route-55`), the clock tree and routing are being closed, and no whole
sign-off run has been made yet. Open items stand in `signoff/pending`.

## Using the repository

The test command, which CI runs from a clean checkout:

    bash .ci/run

It runs the reference model's tests, the unit testbenches, sign-off's
function checks (`lock`, `design`, `bench`, `mutants`), synthesis, the
equivalence check, the four-state reset check, placement, `signoff run
--early` on the placed DEF and the floorplan check, and ends with a line of
passed and failed steps. Single steps are `make model-test`, `make unit`,
`make sim TEST=workload`, `make synth`, `make equiv`, `make xcheck`,
`make place`, `make early` and `make check-floorplan`.

`build/` holds every result and is never committed. The tools that run each
step, and their versions, are in `tools/README.rst`. The sign-off command
`signoff` is needed too; its configuration is `signoff/dufftown_scu.toml`,
which includes the locked limits in `signoff/dufftown_scu.limits.toml`.

| Folder | Contents |
| --- | --- |
| `doc/` | plan, interface specification, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | reference model in Python with its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, macro, pin, grid, scan, clock and repair scripts |
| `scripts/` | SRAM run-time views, floorplan check and layout reports |
| `tests/` | unit testbenches and the four-state reset check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
