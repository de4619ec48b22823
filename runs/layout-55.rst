Routed layout at 55%
====================

The placement of ``route-55`` and the tree of ``cts-first`` were routed
although global routing still reported overflow, with antenna repair after
global routing, detailed routing, fill and the GDS merge. Figures are at the
slow corner for setup and transition and the fast corner for hold, read on
the extracted parasitics of the final database.

First pass
----------

Detailed routing went from 67,999 violations to 5,659 in three rounds, and
the reroutes behind antenna repair brought that to 12:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12.
   Viol/Layer        met1   met2
   Metal Spacing       10      2

All twelve lay between x = 2177.9 and 2178.2 um, on cells in the rows that
ran up to the keep-out, against its obstruction on every layer.

Functional setup missed by 0.167 ns (``u_staging.write_data[30]``), and the
flow's own figure was -2.682 ns on ``scan_en`` paths into the fabric domain
(see ``cts-first``). A hold buffer from global routing had a 3.1 ns input
transition (``hold40275/A``), and six pins on flop-driven nets were over
1.0 ns, up to 1.6 ns.

Fixes
-----

* Rows now end 1.5 um short of the keep-out.
* The flow leaves the setup paths of ``scan_en`` out of repair.
* A repair on extracted parasitics follows detailed routing, with the
  production limit of 1.0 ns on every net set in that session only. The
  constraints keep 1.5 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Final
   * - Global route overflow (0.2, 0.2, 0.1, 0.1)
     - 14,410
     - 15,268
   * - Router violations
     - 12
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Setup WNS, functional (ns)
     - -0.167
     - +0.312
   * - Setup TNS, functional (ns)
     - -0.976
     - 0.000
   * - Hold WNS (ns)
     - +0.103
     - +0.065
   * - Worst transition (ns)
     - 3.109 (``hold40275/A``)
     - under 1.0 at every pin
   * - Hold buffers, share of cell area
     - 405, 0.18%
     - 751, 0.42%
   * - Standard-cell area (um2)
     - 1,024,076
     - 1,026,297
   * - Run time: place, tree, route, finish (s)
     - 37, 23, 266, 39
     - 29, 17, 673, 38

The final column was built from an empty build folder and matched the run
before it figure for figure. In it every pin is under 1.0 ns (clock pins
0.256 ns, flop outputs and their loads 0.977 ns, clock gate enables
0.748 ns). The tree has 1,238 buffers, 15 to 20 levels and 4.50 to 4.62 ns
of latency on ``cap_clk``, and 21 buffers and 0.70 ns on ``hclk``. Inside
each window's gated branch the registers are 0.08 to 0.48 ns apart, and each
dictionary SRAM's clock is within 0.16 ns of its lane's dictionary
registers. ``scan_en`` has 1,115 buffers and inverters with a largest fanout
of 64. The repair after routing took 156 s and ended at +0.330 ns setup and
+0.064 ns hold by its own extraction.

What failed or went unchecked
-----------------------------

At the typical corner five SRAM clock pins are over the 150 ps that
sign-off allows, up to 167 ps:

.. code-block:: text

   g_lane[4].u_lane.u_dictionary.u_sram.u_macro/clk1 0.153742
   g_lane[6].u_lane.u_dictionary.u_sram.u_macro/clk0 0.152681
   g_lane[8].u_lane.u_dictionary.u_sram.u_macro/clk0 0.150163
   u_staging.g_slice[0].u_sram.u_macro/clk1 0.167151
   u_staging.g_slice[1].u_sram.u_macro/clk0 0.165349

A tree built by the same settings on an earlier placement read at most
141 ps at the typical corner with estimated wires, so most of the excess
comes with the routed wires to the macro pins. We tried a clock-path limit of
0.21 ns in the routed repair, but by its own count it left 758 clock pins
over that limit, so it was dropped before its effect on the SRAM pins was
measured. The leaf drivers of the SRAM clock pins need a larger cell or a
buffer next to the pin, after the tree.

Sign-off itself was not run on this layout, and the slacks here are the
flow's, with the flow's extraction.
