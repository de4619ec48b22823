Spare-cell stage
================

The spare revision ``dufftown_scu_spare`` is made by ``make spare`` on the
routed production database (final DEF ``101b03e6bfc6...``, unchanged). The
stage plans islands of the fixed mix on a 200 um grid over the standard-cell
rows, places each spare in sites that fill cells held, fills the gaps again,
ties every input to the island's ``conb_1``, and routes only the tie nets in
a copy where every other net is special wiring. Everything ran at four
threads; the whole stage takes 18.5 minutes with its own checks, and a second
run gave the same ``final.def`` and ``final.v`` byte for byte.

Result (run ``spare-stage``, commit e8aa8ae)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Measured
   * - islands
     - grid of about 200 um
     - 89 (85 basic, 4 double)
   * - spares
     - fixed mix
     - 1,391, of them 186 ``sdfrtp_1`` and 89 ``conb_1``
   * - area
     - 1% to 2% of the cell area
     - 13,017 um2 of 1,022,304 um2, 1.27%
   * - farthest point of the rows from an island
     - about 150 um
     - 414.6 um, at (2203.0, 6.8); 27,928 of 122,101 points over 150 um
   * - double islands by the register file
     - within about 60 um
     - 248 and 361 um
   * - double islands by the capture control
     - within about 60 um
     - 186 and 226 um
   * - tie nets routed, router violations added
     - 0
     - 89 routed, 0 added (13 before and after, on the supply net at the
       keep-out's edge, as in the production revision)
   * - other nets' wiring
     - unchanged
     - all 84,866 other nets equal shape for shape; supply nets unchanged
   * - antenna violations
     - 0
     - 0

The misses have one cause. A spare flop carries met1 of its own across the
cell, and over fill cells the production router ran met1 freely. In the
south channel under the staging block, where the register file and the
capture control sit, none of the 128 free runs of 25 sites keeps a flop's
met1 clear of the held wiring, and the channels between the SRAM rows hold
few such places. With only the tie nets routed, islands with flops can't go
there, so the islands nearest the register file and capture control are
those 186 to 361 um west and north of them. Both figures are open in
``signoff/pending`` (``spare_farthest``, ``spare_double``).

Six islands of the first pass had a tie pin shut in by held wires; the
second pass moved them and routed clean. A first trial placed a spare under
the route of ``antbuf52794``, whose transition rose from 0.998 to 1.005 ns;
the stage now keeps every spare 2 um clear of the 26 nets within 3% of the
transition limit or 50 ps of setup at ss, or 5 ps of the clock-pin limit at
tt (``eco/spare_tight_nets.tcl``).

Checks
------

``make spare-checks`` passes every item but the two listed above, among them
the count by kind, every input tied, no output connected, no spare on a scan
chain, no spare in the keep-out, an SRAM halo or a state input region, and
every production cell kept with its name, master and place. On a copy with
one input untied and one island removed it failed with seven misses.

``signoff run signoff/dufftown_scu_spare.toml --only slack,electrical,frozen``:

::

   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=9.259 setup_slack_ns=0.007746 hold_slack_ns=0.057241

Setup at ss is +0.0077 ns (production +0.0080), hold at ff +0.057 ns
(+0.058). ``frozen``: 1,391 cells added, none removed, resized or moved, 90
nets rerouted (the 89 tie nets and the metal fill, counted as one).
``make equiv EQUIV_NETLIST=build/spare/layout/final.v`` proves the netlist
equal to the RTL, and ``make scan-shift`` on it shifts 16 chains of 18,110
flops, the 186 unused spare flops left off.
