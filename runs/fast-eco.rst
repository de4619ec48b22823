Speed grade ECO
===============

The speed grade's routed database (run ``fast-attempt4c``, the settings of
commit a113c29, ``runs/fast-floorplan.rst``) routes clean, and sign-off's
slack and electrical checks on it (``--only slack,electrical``, run
``fast-se4c``) left two kinds of miss:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 167 s
     fail slew/func/ss_100C_1v60: 12 pins over; worst g_lane[3].u_lane.position_e3[3]$_DFF_P_/D
       1.256 ns (at most 1), load_slew39769/A 1.148 ns (at most 1)
   FAIL  slack        47 of 48 items passed, 168 s
     fail setup/func/ss_100C_1v60: -0.013763 ns (at least 0), u_qualifier.in_data[136]$_DFF_P_/Q
       to u_qualifier.last_vector[136]$_DFFE_PP_/D; 1 of 41583 endpoints miss, by 0.01376 ns in all

Tightening the flow's own repair after detailed routing did not converge
(``runs/fast-floorplan.rst``, runs ``fast-attempt4d`` to ``4f``), so these
are mended on the routed database by the production ECO's stage (``make
fast-eco``: ``eco/eco.tcl`` through ``tools/eco.mk``), which works in rounds
on sign-off's own extraction and timer, freezes every register and the
clock tree, and routes only the touched nets. For the speed grade it reads
the speed grade's configuration and constraints as they are (no production
patch), treats the junction east of the west columns as its crowded spot,
and leaves the tool's setup repair off.

The one setup miss
------------------

The failing path carries ``in_data[136]`` from its input register by the
west pins to lane 8's four input registers and the qualifier's
``last_vector[136]`` at about (2,350, 1,465). From a buffer at (1,413, 1,471)
it runs through ten buffers and inverters, out to (115, 1,887) by the
north-west pins and back, 6,176 um of wire for 957 um between the run's
ends. The tool's setup repair on sign-off's parasitics buffered it further,
found it worse once timed in full and took it back (``RSZ-9930``).

The cause is the state input registers' regions
(``flow/port_registers.tcl``): buffers that the repairs add on a register's
net join that register's region, so two buffers of this run
(``rebuffer5923`` and ``load_slew36633``) were held in the region of
``st_registers_3`` at the north-west mouth, and the legalizer put them back
there from any other place. The ECO therefore gets a detour step (on only
where ``ECO_DETOUR_RATIO`` is set, 2 for the speed grade; the production
ECO sets none): on each path that misses setup at ss, a run of buffers and
inverters, each driving only the next, whose wire is over twice the
distance between the run's driver and its last loads and over 500 um more,
is laid out again evenly along the straight line between them. Its cells
leave any region, the unfrozen cells within 10 um of each new place may
move aside, and a cell that the legalizer still puts over 50 um from its
place tries places further along the line or a row off it. Cells keep
their masters and connections.

The flow itself still adds such buffers to the regions; the next layout
of the speed grade should take buffers out of the port registers' regions
after placement. That is not done here, because any change before routing
reshuffles the routed result (``runs/fast-floorplan.rst``).

Crowded spots
-------------

The production ECO leaves nets whose pins span a crowded spot to a fourth
round, which buffers them half way along their own routes and routes the
joins in a copy where every other net is held. With the junction east of
the west columns as the speed grade's spot (first as the box (900, 900) to
(1,200, 1,100), then (1,030, 990) to (1,090, 1,030)), six or seven long
nets from the west pins spanned it; the held route of the fourth round left
55 to 60 violations in the copy, and the spliced layout had 18 to 21 router
violations against 13 before the step (those 13 are among cells and
supplies, as in the routed layout). The speed grade therefore sets no
crowded spot: every net is open to the rounds, and round 4 is round 3's
layout as it stands.

Result
------

Run ``fast-eco`` (commit 6caa484, ``make fast-eco`` on the routed layout of
``fast-attempt4c``):

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
   * - 1
     - sign-off's list at ss: 13 pins over 1.0 ns on 9 nets; 6 nets
       buffered half way to their loads, 3 drivers sized up; two runs of
       buffers laid straight (ten stages of ``in_data[136]``, 6,176 um of
       wire for 957 um; four stages from ``rebuffer23956`` at the junction,
       2,754 um for 730 um); 6 cells added, 3 resized, 80 moved; 185 nets
       routed again with 0 router violations and 0 antenna violations
   * - 2 and 3
     - no net over 1.0 ns in the extraction with sign-off's slow-corner
       rules; nothing changed
   * - final
     - flow extraction: setup +0.056 ns at ss, hold +0.101 ns at ff,
       worst transition 0.983 ns

The ECO's own checks (``make fast-eco-checks``) pass: 94 cells changed
(11 added, 3 resized, 80 moved; 0.10% of the routed layout's, limit 4%),
no flop or clock gate added, removed, resized or moved, the 14 macros and
both grid nets unchanged, and hold buffers 1,227 for 7,777 um2 of
1,086,050 um2 of cells (0.72%, under 2%).

Sign-off's slack and electrical checks on the layout after the ECO (run
``fast-eco-slack``, ``make fast-eco-slack``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 176 s
   PASS  slack        48 of 48 items passed, 177 s
   figures: period_ns=8 setup_slack_ns=0.069564 hold_slack_ns=0.063408

Before the ECO settled on these settings, runs with the crowded spot left
the layout unfinished (the fourth round's splice stopped on added router
violations, FLW-0960), and the first run, without the detour step, passed
``electrical`` but left the same setup miss at -0.038 ns.
