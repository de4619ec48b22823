Runs
====

One row for each run that decided something. Slacks are in ns at the slow
corner for setup and the fast corner for hold, areas in um2 of standard
cells (macros excluded). A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-depth
     - 4f41eee
     - synthesis, depths 16 to 64
     - 0.000 (estimate)
     - 
     - 
     - 
     - 
     - 801,775 at depth 64
     - ``synth-depth.rst``
   * - route-55
     - f57c695
     - global route
     - +0.817 (placed)
     - 0
     - -0.246 (placed)
     - 34,750 to 16,765
     - 
     - 
     - ``route-55.rst``
   * - cts-first
     - f57c695
     - clock tree
     - +0.452 (``scan_en`` at 0)
     - 0
     - +0.067
     - 
     - 
     - 1,031,191
     - ``cts-first.rst``
   * - layout-55
     - 5854909
     - GDS
     - +0.312
     - 0
     - +0.065
     - 15,268
     - 0
     - 1,026,297
     - ``layout-55.rst``
   * - whole2 (sign-off)
     - 5854909
     - GDS, whole sign-off
     - -0.043
     - -0.697
     - +0.103
     - 
     - 0
     - 1,026,297
     - ``signoff-whole.rst``
   * - signoff-fixes (main line, taken back)
     - 66344da (files before it)
     - GDS
     - -0.351 (sign-off)
     - -9.796 (sign-off)
     - -0.007 (sign-off)
     - 14,641
     - 0
     - 1,013,486
     - ``signoff-fixes.rst``
   * - try1 (setup margin 0.35 ns before routing)
     - d256f9d (files with one setting changed)
     - GDS
     - -0.968 (flow)
     - -1.869 (flow)
     - +0.111 (flow)
     - 
     - 0
     - 
     - ``signoff-fixes.rst``
   * - t0 (new qualifier, earlier scripts)
     - 596313d
     - global route
     - -0.110 (after repair)
     - 
     - +0.082
     - 14,902
     - 
     - 
     - ``closure.rst``
   * - t1 to t3 (state pins at the channel mouths, gaps, regions, tree clusters)
     - a77dad2 and 9bfef7c
     - global route
     - +0.394 (t3, after repair)
     - 
     - -0.002 (t3)
     - 12,478 to 10,932
     - 
     - 
     - ``closure.rst``
   * - run1
     - 9bfef7c
     - GDS, sign-off slack
     - +0.244 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 10,932
     - 0
     - 
     - ``closure.rst``
   * - run2 (scan port buffers, kit's extraction rules)
     - files after 3093b87
     - GDS, sign-off slack
     - -0.033 (sign-off, scan output)
     - -0.033
     - +0.078 (sign-off)
     - 11,501
     - 0
     - 
     - ``closure.rst``
   * - t5 (run2 with the platform's rules)
     - files after 3093b87
     - GDS, sign-off slack
     - +0.008 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 11,501
     - 0
     - 
     - ``closure.rst``
   * - run3, run4 (write registers, chain loops, slew 0.2 ns; taken back)
     - files after 3093b87
     - detailed route (run3), GDS (run4)
     - -0.045 (run4, flow)
     - -0.084 (run4, flow)
     - +0.109 (run4, flow)
     - 12,867 and 11,314
     - 278 left by the first pass (run3)
     - 
     - ``closure.rst``
   * - run5 (small clock leaves upsized ahead of the routed repair; taken back)
     - files after 3093b87
     - GDS, sign-off slack
     - -0.035 (sign-off, scan output)
     - -0.035
     - 
     - 11,501
     - 0
     - 
     - ``closure.rst``
   * - run6, base-final (whole sign-off, SIGNOFF PASS)
     - 3a42c6e
     - GDS, whole sign-off
     - +0.008 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 11,501
     - 0
     - 1,022,073
     - ``closure.rst``, ``excerpts/base-final.txt``
   * - base-release (whole sign-off with --release)
     - 3a42c6e
     - GDS, release run
     - +0.008 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 11,501
     - 0
     - 1,022,073
     - ``release-1.0.rst``, ``excerpts/base-release.txt``
   * - eco attempts 1 to 3 (production ECO on the signed-off base)
     - 81287db and before
     - ECO, detailed route
     - 
     - 
     - 
     - 
     - 18 to 115 left
     - 
     - ``eco.rst``
   * - eco-final (production ECO, attempt 4, whole sign-off)
     - 5e80ebf on the base of 3a42c6e
     - ECO to GDS, whole sign-off
     - +0.009 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 
     - 0
     - 1,022,229
     - ``eco.rst``, ``release-1.0.rst``
   * - eco-spot-slack (ECO attempt 5 with round 4, ``--only slack,electrical``)
     - a1d610c on the base of 3a42c6e
     - ECO to GDS, slack and electrical
     - +0.008 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 
     - 0 added
     - 1,022,304
     - ``eco.rst``
   * - clean-daf1241 (``make signoff`` from a clean checkout, attempt 4)
     - daf1241
     - both revisions, whole sign-offs
     - +0.008 / +0.009 (base / production)
     - 0
     - +0.078 / +0.058
     - 11,501
     - 0
     - 1,022,073 / 1,022,229
     - ``release-1.0.rst``
   * - clean-0e9a09f (``make signoff`` from a clean checkout, round 4)
     - 0e9a09f
     - both revisions, whole sign-offs; production ``grid`` failed
     - +0.008 / +0.008
     - 0
     - +0.078 / +0.058
     - 11,501
     - 0
     - 1,022,073 / 1,022,304
     - ``eco.rst``
   * - clean-bc8eb19 (``make signoff`` from a clean checkout, release 1.0)
     - bc8eb19
     - both revisions, whole sign-offs, SIGNOFF PASS both
     - +0.008 / +0.008
     - 0
     - +0.078 / +0.058
     - 11,501
     - 0
     - 1,022,073 / 1,022,304
     - ``release-1.0.rst``, ``excerpts/clean-bc8eb19-base.txt``,
       ``excerpts/clean-bc8eb19-eco.txt``
   * - clean-bc8eb19-release (``make release`` in the same checkout)
     - bc8eb19
     - release bars on both configurations, SIGNOFF PASS both
     - +0.008 / +0.008
     - 0
     - +0.078 / +0.058
     - 11,501
     - 0
     - 1,022,073 / 1,022,304
     - ``release-1.0.rst``, ``excerpts/clean-bc8eb19-release.txt``
   * - fast-probe (base layout timed at 8.0 ns)
     - caa1fb7
     - timing only, on sign-off's parasitics of the base
     - -1.106
     - -1,443
     -
     -
     -
     -
     - ``fast-probe.rst``
   * - fast-function (speed grade's RTL)
     - aa1991b
     - sign-off's function checks, all PASS
     -
     -
     -
     -
     -
     - 825,999 synthesized
     - ``fast-rtl.rst``
   * - fast-floorplan-1 (lane regions)
     - e0d2077
     - global route
     - +0.181 (placed)
     - 0
     - -0.122 (placed)
     - 90,928
     -
     -
     - ``fast-floorplan.rst``
   * - fast-try2 (base scripts)
     - 95e70dd's scripts, base chains
     - global route
     - +0.645 (after the tree, flow)
     - 0
     - met
     - 19,569
     -
     -
     - ``fast-floorplan.rst``
   * - fast-try3 (second arrangement)
     - 95e70dd's scripts, no junction blockage
     - detailed route, not converged
     - +0.578 (after the tree, flow)
     - 0
     - +0.061
     - 13,618
     - 1,362
     -
     - ``fast-floorplan.rst``
   * - fast-attempt3 (third arrangement, junction at 40%)
     - 494fe2e
     - detailed route, stopped on unrouted nets
     - +0.474 (after the tree, flow)
     - 0
     - +0.070
     - 12,746
     - 207
     -
     - ``fast-floorplan.rst``
   * - fast-attempt4a (fourth arrangement, junction mouth free)
     - 7e98812
     - routed, then sign-off's slack and electrical
     - -0.979 (sign-off)
     - -23.92
     - +0.092
     - 10,919
     - 0
     -
     - ``fast-floorplan.rst``
   * - fast-attempt4b (setup margin 0.2 ns)
     - after 7a51132, not committed
     - global route; stopped
     - -1.298 (flow, global route)
     -
     -
     - 14,418
     -
     -
     - ``fast-floorplan.rst``
   * - fast-attempt4c (long nets buffered at global route)
     - 7a51132 (settings as in a113c29)
     - GDS, then sign-off's slack and electrical (run fast-se4c)
     - -0.014 (sign-off)
     - -0.014
     - +0.067
     - 10,919
     - 0
     -
     - ``fast-floorplan.rst``
   * - fast-attempt4d to 4f (buffers moved, tighter routed repair)
     - c875421 and trials
     - global route to sign-off's slack and electrical; none kept
     - -1.049 to -0.108
     -
     -
     - 10,919
     - 0
     -
     - ``fast-floorplan.rst``
   * - fast-eco (speed grade's ECO on fast-attempt4c), fast-eco-slack
     - 6caa484
     - ECO to GDS, sign-off's slack and electrical PASS
     - +0.070 (sign-off)
     - 0
     - +0.063
     -
     - 0
     - 1,086,050
     - ``fast-eco.rst``
   * - fast-whole (whole sign-off of the layout after the ECO)
     - 6caa484's layout
     - whole sign-off: 29 checks pass, ``record`` had no row yet
     - +0.070
     - 0
     - +0.063
     -
     - 0
     - 1,086,050
     - ``release-1.1.rst``
   * - fast-record, fast-final, fast-release
     - 6caa484's layout
     - whole sign-off with ``--record`` (SIGNOFF PASS, 29), then plain and
       ``--release`` (SIGNOFF PASS, 30 each)
     - +0.070
     - 0
     - +0.063
     -
     - 0
     - 1,086,050
     - ``release-1.1.rst``
   * - clean11 (clean clone: ``make fast-eco``, ``make finish``, ``make eco``)
     - 6caa484
     - the speed grade from synthesis to the ECO's GDS, the base to GDS and
       the production ECO; every netlist and final DEF the same byte for
       byte as the working tree's and release 1.0's; whole sign-off of the
       base and the speed grade there SIGNOFF PASS (29 each), the
       production's run killed by the memory limit
     -
     -
     -
     -
     -
     -
     - ``release-1.1.rst``
   * - fast-util1 (speed grade synthesized at a higher effort)
     - ea38fc2, scratch netlist
     - floorplan check: starting utilization 56.82%
     -
     -
     -
     -
     -
     - 823,347 (synthesis)
     - ``fast-utilization.rst``
   * - fast-util2 (dictionary reads a window copy, higher effort)
     - ea38fc2, scratch RTL
     - global route; utilization 56.10%
     - -1.352 (global route)
     - -416.2
     -
     - 17,828
     -
     - 810,761 (synthesis)
     - ``fast-utilization.rst``
   * - fast-util3 (two window copies of 32 entries, with fast-util2)
     - ea38fc2, scratch RTL
     - global route; utilization 55.76%
     - -0.734 (global route)
     - -47.2
     -
     - 14,502
     -
     - 807,103 (synthesis)
     - ``fast-utilization.rst``
   * - clean-ea38fc2 (``make signoff`` from a clean checkout)
     - ea38fc2
     - all three configurations rebuilt (final DEFs byte for byte as
       released) and signed off: SIGNOFF PASS 29 (base), 30 (production),
       29 (speed grade), own checks passing; clock reports written after
       it on the same layouts
     - +0.008 / +0.008 / +0.070
     - 0
     - +0.078 / +0.058 / +0.063
     -
     - 0
     - 1,022,073 / 1,022,304 / 1,086,050
     - ``release-1.1.rst``
   * - clean-9fd8dc9 (``make signoff`` from a clean checkout, with the
       clock reports)
     - 9fd8dc9
     - as clean-ea38fc2: SIGNOFF PASS 29 / 30 / 29, own checks passing,
       final DEFs byte for byte, clock reports at the end
     - +0.008 / +0.008 / +0.070
     - 0
     - +0.078 / +0.058 / +0.063
     -
     - 0
     - 1,022,073 / 1,022,304 / 1,086,050
     - ``release-1.1.rst``
   * - metal-function (``--only lock,design,bench,coverage,mutants`` on
       the metal configuration)
     - 2ce966c
     - function checks PASS; coverage 99.63% of lines, mutants 27 of 30
     -
     -
     -
     -
     -
     - 806,240 synthesized (patched RTL)
     - ``release-1.2.rst``
   * - spare-stage (``make spare spare-checks spare-signoff-check``)
     - e8aa8ae
     - 89 islands, 1,391 spares, tie nets routed with every other net held;
       own checks pass but two listed aims; ``--only
       slack,electrical,frozen`` PASS
     - +0.0077
     - 0
     - +0.057
     -
     - 0 added (13 before and after)
     - 1,035,322
     - ``spare-stage.rst``
   * - spare-final (whole sign-off of the spare revision, ``--record``)
     - 6c21086, layout of e8aa8ae
     - SIGNOFF PASS, 30 checks
     - +0.0077
     - 0
     - +0.057
     -
     - 0
     - 1,035,322
     - ``release-1.2.rst``
   * - metal-eco 1 to 8 (``make metal-eco``)
     - 2b52fe8 (attempt 6)
     - held route and splice; the import step stops on router violations
       between changed nets (6 at best)
     -
     -
     -
     -
     - 6 added
     -
     - ``metal-eco.rst``
   * - spare-release (``--release`` on the spare revision)
     - 0d84a23, layout of e8aa8ae
     - SIGNOFF PASS, 31 checks
     - +0.0077
     - 0
     - +0.057
     -
     - 0
     - 1,035,322
     - ``release-1.2.rst``
   * - throughput-bursts (burst bench on the released, speed-grade and
       metal RTL)
     - c7e11aa
     - simulation; 300 of 1,280 vectors lost at 94 bits a record on
       average, listed as ``throughput_bursts``
     -
     -
     -
     -
     -
     -
     - ``throughput-bursts.rst``
