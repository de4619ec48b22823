Fixes after the first whole sign-off
====================================

The whole sign-off of the routed layout from ``layout-55`` failed on four
counts: setup at the slow corner, a scan input without a port buffer, fill
missing from the GDS, and fill inside the keep-out. This record covers the
fixes and the three layouts built while making them. Only the last one is
the main line.

Setup at sign-off
-----------------

Sign-off read the qualifier's compare with the last coded vector, which
drives the load enables of its 160 registers, 0.355 ns slower than the flow
did on the same layout:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.043149 ns (at least 0),
     u_qualifier.last_vector[114]$_DFFE_PP_/Q to u_qualifier.last_vector[108]$_DFFE_PP_/DE;
     28 of 40038 endpoints miss, by 0.6966 ns in all

The flow extracted with the platform's rules, and sign-off with sky130A's
max rules from the ``*.calibre`` files, with the kit's via resistances.

We first gave the routed repair and the final report the same rules file
and via resistances (run 1). The flow then read -0.058 ns and sign-off
-0.351 ns, so the gap stayed near 0.3 ns. With the same rules and the same
layout, the router's own extraction read the worst path at -0.16 ns where
sign-off's parasitics gave -0.36 ns, so the difference comes from the
extraction engine as much as from the rules. The repair also ended short of
its target and left 129 pins over their library's slew or load limit.

Run 2 took the same rules for every estimate from placement on. The tree's
repair then aimed at +0.66 ns instead of +1.1 ns, global-route overflow rose
from 14,641 to 18,891, and routed setup came out at -1.59 ns with hold at
-0.37 ns. Both rule changes were dropped.

The main line keeps the platform's rules and raises the routed repair's
setup margin by the measured 0.355 ns, to 0.41 ns. Every round of that
repair was undone because it lost slack elsewhere, so the layout is the
routed one with its first repairs, at -0.051 ns in the flow and -0.351 ns at
sign-off:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.006, total -0.015, hold slack 0.067, pins at or over limits 722.
   [INFO RCX-0912] Round 1 undone: ... setup slack -1.862, total -101.563, hold slack 0.071, pins at or over limits 122; ...
   [INFO RCX-0912] Round 2 undone: ... setup slack -0.827, total -49.510, hold slack 0.070, pins at or over limits 89; ...

A trial from the same global route with the old margin of 0.05 ns undid its
rounds in the same way (-1.694, -0.625 and -1.690 ns) and ended at the same
-0.051 ns and +0.070 ns hold, so the margin is not what spoils them. Each
round adds about 300 repeaters for the 1.0 ns slew limit, and those are the
likely cause.

Scan input buffers
------------------

Port buffering runs in global placement before the chains are stitched,
when the ``scan_in`` ports have no loads, so none of the 16 got a buffer.
Chains 0 to 14 passed only because a repair buffer or a hold buffer had
happened to land on the port net. The stitching step now puts a ``buf_2``
(kept from repair) on every chain head that still hangs on its port, and the
placed design has ``scan_in_buffer_0`` to ``scan_in_buffer_15``.

Fill in the keep-out and in the GDS
-----------------------------------

Density fill ignores the keep-out's obstructions. On the old layout 96,421
of the 243,408 fill shapes lay inside it. On the main line every met1 fill
shape fell inside, so none is left on met1. A script ahead of the final report now deletes every fill shape that reaches
into the square, before the final database and DEF are written.

The stream opened empty fill layers (5/28 to 13/28) and wrote no fill. The
GDS finishing script (now ``gds_finish.py``) drops those layers and copies
every rectangle of the DEF's ``FILLS`` onto the kit's fill layers: met1 to
met5 on 36/28, 41/28, 34/28, 51/28 and 59/28.

The floorplan check now also reads the routed DEF. It fails on any fill
shape, signal wire, via or patch in the keep-out, besides the cells, pins
and grid shapes that it checked before. The routing blockages are not
checked on a routed DEF, because the final DEF is written without them.
On a copy of the final DEF with one met3 segment moved to (2300, 1700) um it
failed as it should:

.. code-block:: text

   MISS keep-out holds 1 signal wires and vias, such as _000033_ wire on met3 at (2310.0 1700.0)
   FLOORPLAN CHECK FAILED: 1 misses

Results
-------

Slacks are in ns. Sign-off figures come from ``--only slack,electrical``,
and for ``layout-55`` from the whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``layout-55``
     - Run 1 (max rules after routing)
     - Run 2 (max rules throughout)
     - Main line
   * - Setup, flow
     - +0.312
     - -0.058
     - -1.591
     - -0.051
   * - Setup, sign-off
     - -0.043
     - -0.351
     - not run
     - -0.351
   * - Hold, flow
     - +0.065
     - +0.088
     - -0.373
     - +0.073
   * - Hold, sign-off
     - +0.103
     - +0.072
     - not run
     - -0.007 (fast), -0.022 (typical)
   * - Global-route overflow
     - 15,268
     - 14,641
     - 18,891
     - 14,641
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Worst flop-net transition, flow (ns)
     - under 1.0
     - 5.58 (SRAM address)
     - not read
     - 5.33 (SRAM address)
   * - Hold buffers, share of cell area
     - 751, 0.42%
     - 737, 0.39%
     - not read
     - 740, 0.39%
   * - Standard-cell area (um2)
     - 1,026,297
     - 1,013,517
     - not read
     - 1,013,486
   * - Fill shapes in the keep-out
     - 96,421
     - 0
     - 0
     - 0
   * - Run time: place, tree, route, finish (s)
     - 29, 17, 673, 38
     - 22, 16, 608, 14
     - not read
     - 22, 17, 557, 11

What failed or went unchecked
-----------------------------

Sign-off's slack check fails on the main line. Besides the qualifier path
(-0.351 ns, 49 endpoints), an output path to ``scan_out[2]`` misses by
0.401 ns, and hold from ``st_data`` into ``u_qualifier.in_data`` misses by
up to 0.022 ns at the typical corner and 0.007 ns at the fast one, where the
flow read +0.073 ns.

Setup is not met. The routed repair cannot close the qualifier's enable
path on this placement, and its rounds that buffer nets for the 1.0 ns
limit cost 0.8 to 1.9 ns of setup each time. The path runs through a chain of
``inv_16`` and ``clkinv_16`` stages that drive up to 540 fF each, which
points to long wires between the compare logic and its registers. That needs a placement fix (a region for the qualifier,
or a copy of the enable tree per register group), not a margin.

The routed repair leaves SRAM address nets of the staging block with slews
of 5 ns at the slow corner. They drive antenna diodes placed 700 um away,
near the link pins, and the repair reports 124 pins past their library's
limit. Sign-off's electrical check fails on them (171 pins over the slew limit
at the slow corner, 49 over the capacitance limit). Its ``port_buffers``
item now passes on every ``scan_in`` port, and the pending row for it in
sign-off's records should be removed.

LVS passed every item on the main line in 649 s, ``gds/wires`` included,
so the GDS now holds the database's fill. It still reports a failure
because the pending row for ``gds/wires`` in sign-off's records has nothing
left to cover and should be removed. DRC was not run (it took 23 minutes on
the earlier layout), and density was not checked.

Decision
--------

The layout of the main line above was worse at sign-off on every count but
the fill, so its two changes to timing were taken back: the routed repair's
setup margin returns to 0.05 ns, and the stitching step no longer adds the
``scan_in`` port buffers. Small changes ahead of global placement move the
whole routed result (the placement is rebuilt from the stitched netlist),
and this one landed on a placement whose repair could not close. The
removal of fill from the keep-out and the fill in the GDS stay, because they
act only after routing.

The main line rebuilt from an empty build folder with these files
reproduces ``layout-55`` exactly in the flow (setup +0.312 ns, hold
+0.065 ns, 751 hold buffers at 0.42%, flop-driven nets under 0.977 ns), and
now has 146,987 fill shapes with none in the keep-out. ``scan_in[15]``
stays without a port buffer and setup stays at -0.043 ns at sign-off, both
listed in ``signoff/pending``. A fix for either has to be judged at
sign-off's extraction on the placement it produces, not on the flow's
figures.

A setup margin before routing
-----------------------------

One more try raised the setup margin of the repair after the clock tree
from 0 to 0.35 ns, the measured gap to sign-off, leaving everything else as
in the main line (run ``try1``, same commit). The router closed with no
violation, but the flow's own setup came out at -0.968 ns (TNS -1.869 ns),
hold at +0.111 ns, six flop-driven pins over 1.0 ns (worst 1.035 ns) and
496 hold buffers. The repair's wider target grew the cell area and moved
the congestion, so the routed result was worse on every count that
matters. The margin stays at 0, and sign-off was not run on ``try1``.
