Integration notes
=================

Dufftown-SCU is one flat hard block with its own fourteen SRAMs. The chip
instantiates it once, between the acquisition front-end on the west, the
memory controller on the east, the timing memory on the north and the AHB-Lite
fabric on the south. This page lists what the chip level must provide and
what it gets. The behaviour at the ports is in the Dufftown-SCU interface.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``cap_clk``
     - 108 MHz (9.259 ns) in functional mode, 25 MHz in scan shift. The
       front-end's resynchronized state and the timestamp are launched on it.
   * - ``hclk``
     - 50 MHz in functional mode, 25 MHz in scan shift, asynchronous to
       ``cap_clk``.
   * - ``cap_rst_n``
     - Asynchronous, active low, at least four ``cap_clk`` cycles with the
       clock running. It is bounded by a maximum delay of one capture period
       to the block's synchronizer.
   * - ``hresetn``
     - Released in step with ``hclk`` (the usual AHB reset), at least four
       ``hclk`` cycles long. Its release is timed inside the 10 ns budget.

Port budgets
------------

Budgets count from the mean arrival of the port's clock at the block's
registers, so the chip's clock tree must deliver the block's clock pins with
the insertion delay that the block's timing model states.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``st_*``
     - west
     - ``cap_clk``
     - 4.2 ns
     -
   * - ``ts_*``
     - north
     - ``cap_clk``
     - 4.6 ns
     -
   * - ``mc_*``
     - east
     - ``cap_clk``
     - 3.7 ns (``mc_ready``)
     - 3.7 ns
   * - ``ahb_*``, ``hresetn``
     - south
     - ``hclk``
     - 10 ns
     - 10 ns
   * - ``scan_*``
     - south
     - its chain's clock
     - half the period
     - half the period

Every minimum delay is 0. Inputs are driven as by ``sky130_fd_sc_hd__buf_4``
and outputs load 20 fF. Every input and output is registered next to its pin
apart from ``mc_ready``, which also enables the link's output register, and
the AHB address phase, which is decoded ahead of the read-data register.

Scan
----

``scan_mode`` selects test mode: it bypasses the capture reset's synchronizer
and opens the clock gates. ``scan_en`` shifts. The sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``cap_clk`` and chain 15
on ``hclk``. In functional use both control pins must be tied or driven to 0.

Physical
--------

The block's pins are on met2 and met3 at its edges, its signals use met1 to
met4, and its supply straps are on met5, where the chip's grid connects to
them. The 350 um square at the north-east corner is the chip's process and
temperature monitor site: the block puts no cell, wire or grid there, and the
chip's own routing may use it. The static drop inside the block stays under
the block's share of the 3% budget (the plan gives the figure), so the chip's
grid must hold its own drop to the rest.

Views
-----

``make handoff`` writes the base revision's views to ``build/handoff/base``:
the GDS, the LEF abstract, Liberty timing models at the slow (ss, 1.60 V,
100 C) and fast (ff, 1.95 V, -40 C) corners, the routed netlist and DEF, the
flow's SPEF and the SDC of each mode. Each timing model is written in a
session of its own, from the final constraints without their input drivers,
so that neither a driving cell nor another corner's delays are folded into
its arcs. Figures through the SRAMs rest on their typical-only model with
the derates of the constraints, and are estimates. The production revision's
views follow its ECO.
