# Dufftown-SCU

Dufftown-SCU is the state-mode compressed-storage block of a deep-memory
logic-analyzer acquisition ASIC. It takes one 160-bit state vector a cycle at
108 MHz, folds repeated vectors into runs, codes each 16-bit group against a
move-to-front window and a two-way dictionary in SRAM, packs the records into
128-bit words and holds them in a 512-word SRAM staging buffer until the
memory controller takes them. Control is an AHB-Lite slave at 50 MHz. The
block is one flat level in sky130hd with fourteen SRAMs, and it is not yet
signed off.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of commit 5854909 (run `layout-55`): eight
dictionary SRAMs in two west columns, lanes 8 and 9 in the north row with
their windows in the band below them, the four staging SRAMs on the south
edge around the link channel, and the empty keep-out at the north-east corner.

## Targets and results

Figures name the run and the commit of the layout or design that made them.
Timing is sign-off's, on extracted parasitics, at ss 1.60 V 100 C for setup
and ff 1.95 V -40 C for hold, with 5% OCV (10% and the slow-corner slowdown
on the SRAMs, whose view is typical only, so paths through them are
estimates).

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Capture clock | 108 MHz (9.259 ns) | setup WNS -0.043 ns on 28 endpoints, open | `whole2` and `whole4`, 66344da |
| Fabric clock | 50 MHz, asynchronous | met; crossings bounded, `crossings` PASS | `whole2`, 5854909 |
| Scan shift | 25 MHz, 16 chains | setup +8.53 ns, hold +0.10 ns; 15 chains of 1,196 flops on `cap_clk`, one of 171 on `hclk`, shifted end to end | `whole2`; scan shift bench, 5854909 |
| Hold | 40 ps uncertainty | +0.103 ns at ff | `whole2`, 5854909 |
| Max transition | 1.5 ns (base) | every pin under 1.0 ns in the flow; no pin over 1.5 ns at sign-off | `layout-55`, `whole2` |
| Hold buffers | under 2% of cell area after the ECO | 0.42% in the base revision | `layout-55`, 5854909 |
| Port budgets | st 4.2, ts 4.6, mc 3.7, AHB 10 ns | constrained from the mean clock arrival, `sdc` PASS; port skew 0.40 ns | `whole2`, 5854909 |
| Starting utilization | 55% | 55.1% | floorplan check, 5854909 |
| Outline | about 1.3:1 | die 2528.16 x 1947.52 um (1.30:1) | `rtl-freeze` |
| Cells | about 75,000 | 69,277 synthesized at `WINDOW_DEPTH` 64; 84,933 placed | `synth-depth`; `whole2` |
| SRAMs | 14 | 14, `macros` PASS | `whole2` |
| Throughput | one vector a cycle at up to a word a record | 1000 vectors per thousand offered at 115 bits a vector with 5% refresh stalls | bench `workload`, sign-off `bench` PASS |
| Static IR drop | 3% per rail, 8 mW per SRAM | 1.26% (22.7 mV), fed only at the met5 strap ends on the west and east edges (estimate: SRAM power is the stated 8 mW) | `whole2`, 5854909 |
| Keep-out | 350 um square, north-east | no cells, wires, vias, fill or grid inside; routing blockage on every layer | routed floorplan check, 66344da |
| Signal layers | met1 to met4, grid on met5 | no signal wire on met5 | `whole2` routing |
| DRC and LVS | clean | router 0 violations, no open or short; the kit's DRC deck finds no marker; LVS 11 of 11 | `whole4`, 66344da |
| Latency to staging | at most 12 cycles | a fixed seven-stage pipeline and runs closed at four slots; the assertions on run age and on the entrance queue hold in all twelve bench runs | sign-off `bench` PASS |

The block is one flat level, so sign-off's timing of it is its flat timing;
no timing model of a lower level is involved.

## Status

The design is not signed off. The last whole sign-off run (`whole4`, on the
layout of commit 66344da, the same routed layout as `whole2` with the
keep-out cleared of fill and the fill streamed into the GDS) passed 27
checks, among them drc, lvs, routing, equiv, rtl, gatesim, clocks, power and
ir. Two items are open and listed in `signoff/pending` with their figures:
setup at the slow corner (-0.043 ns on 28 endpoints, the qualifier's compare
with the last coded vector) and a missing port buffer on `scan_in[15]`. The
RTL is frozen at ec1bdd1 (run record `rtl-freeze`).

Closed: the specification and plan (`doc/`), the reference model, the RTL
of every unit at full size, the self-checking testbench with twelve runs
(`bench`, `coverage`, `mutants`, `gatesim` PASS), the constraints for both
modes, synthesis and routed netlists proved equal to the RTL, the four-state
reset check, the scan shift through every chain, placement, clock tree,
routing and GDS at 55% starting utilization, the floorplan and target
checks, and the whole sign-off run in both modes.

Open: the two sign-off items above, the production ECO and its views.
`make handoff` writes the base revision's views (GDS, LEF, slow and fast
Liberty, netlist, DEF, SPEF, SDC), which are not signed off either. Known weaknesses
are listed in the design review table, under Weaknesses found later (a
burst of large records longer than the entrance queue overflows), and in
the testbench notes (mutants that no port can show).

## Using the repository

The test command, which CI runs from a clean checkout:

    bash .ci/run

It runs the reference model's tests, the unit testbenches, sign-off's
function checks (`lock`, `design`, `bench`, `coverage`, `mutants`),
synthesis, the equivalence check, the four-state reset check, placement,
`signoff run --early` on the placed DEF, the floorplan check, the layout
through routing to GDS, the routed netlist's equivalence with the RTL, the
scan shift and sign-off's layout and slack checks on the routed layout, and
ends with a line of passed and failed steps (14 steps, about 25 minutes on
15 cores). `make signoff` rebuilds every result and runs the whole sign-off
with the project's own checks. Single steps are `make model-test`,
`make unit`, `make sim TEST=workload`, `make synth`, `make equiv`,
`make xcheck`, `make place`, `make early`, `make check-floorplan`,
`make finish`, `make equiv-routed`, `make scan-shift`, `make check-targets`
and `make layout-signoff`.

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
| `scripts/` | SRAM run-time views, floorplan and target checks, layout reports, GDS finishing, IR feed points |
| `tests/` | unit testbenches, the four-state reset check and the scan shift bench |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
