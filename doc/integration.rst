Integration notes
=================

Dufftown-SCU is one flat hard block with its own fourteen SRAMs. The chip
instantiates it once, between the acquisition front-end on the west, the
memory controller on the east, the timing memory on the north and the AHB-Lite
fabric on the south. This page lists what the chip level must provide and
what it gets, for both revisions of the block. The behaviour at the ports is
in the Dufftown-SCU interface.

Two revisions are delivered. Engineering samples take the base revision, and
the production stepping takes the production revision, which is an ECO on the
routed base database under the chip's revised hold and slew rules. The two
have the same pins, outline, macros, clock tree and power grid, so a chip
floorplan made for one takes the other.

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
     - Asynchronous, active low, at least four ``cap_clk`` cycles (37 ns)
       with the clock running. It is bounded by a maximum delay of one
       capture period to the block's synchronizer.
   * - ``hresetn``
     - Asserted asynchronously and released in step with ``hclk`` (the usual
       AHB reset), at least four ``hclk`` cycles (80 ns) long. Its release is
       timed inside the 10 ns budget.

The two resets are independent and their order is free. ``cap_rst_n`` passes
a two-stage synchronizer and a third flop, so the capture domain enters reset
at the third ``cap_clk`` edge after the pin falls and leaves it three edges
after the pin rises. ``hresetn`` acts on the register file at once, and the
first AHB transfer after its release is accepted. A control value written
while the capture domain is still in reset is taken once it leaves, and
software can watch ``STATUS.CAP_RESET`` for that. What each reset alone and
both together do to a transfer between the clocks is in the interface,
Resets. ``scan_mode`` and ``scan_en`` must be 0 throughout, reset included,
because scan mode bypasses the reset synchronizer.

Clock insertion delay and skew
------------------------------

The chip's clock tree must balance to the block's mean clock arrival, which
is the insertion delay in the table below. The block's timing models measure
every arc from its clock pins, so their clock-to-output times and input
checks already contain that delay. For example, at the slow corner a
``cap_clk`` edge reaches the block's registers 4.74 ns after it reaches the
``cap_clk`` pin, on average, so the chip must deliver the pin 4.74 ns ahead
of its own sinks that exchange data with the block. The block's delay need
not scale like the chip's own tree from corner to corner, so the tree should
be balanced at the slow corner and hold checked with the fast models.

Arrivals are taken midway between the early and the late arrival of the
active edge at every register clock pin, with 5% on-chip variation and the
functional constraints. Skew is the spread between the earliest and the
latest register of a group. The figures come from ``scripts/clock_report.tcl``
(``make clock-report``) on the signed-off base layout of commit 3a42c6e
(final DEF with SHA-256 ``7ccba38b0636…``) with the parasitics of its whole
sign-off run ``base-final``, whose own mean arrivals they match. The
production revision keeps the clock tree, so its figures differ only by the
wires that its ECO rerouted nearby: its ``cap_clk`` means are 4.755, 2.644
and 1.710 ns at ss, tt and ff, with 0.749, 0.473 and 0.303 ns of skew
(``make handoff`` in run ``clean-bc8eb19``, on the production layout of
commit bc8eb19 with the parasitics of its whole sign-off), and ``hclk`` is
unchanged to the picosecond. ``make
handoff`` writes each revision's figures beside its views
(``clock_CORNER.txt``).

.. list-table:: Insertion delay and skew, base revision (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``cap_clk``
     - ss_100C_1v60
     - 17,941
     - 4.331
     - 4.740
     - 5.073
     - 0.743
   * - ``cap_clk``
     - tt_025C_1v80
     - 17,941
     - 2.370
     - 2.635
     - 2.839
     - 0.469
   * - ``cap_clk``
     - ff_n40C_1v95
     - 17,941
     - 1.528
     - 1.706
     - 1.829
     - 0.301
   * - ``hclk``
     - ss_100C_1v60
     - 173
     - 0.707
     - 0.710
     - 0.715
     - 0.008
   * - ``hclk``
     - tt_025C_1v80
     - 173
     - 0.401
     - 0.403
     - 0.407
     - 0.005
   * - ``hclk``
     - ff_n40C_1v95
     - 173
     - 0.272
     - 0.274
     - 0.276
     - 0.004

Inside the capture domain, each lane's window (1,088 registers behind one
clock gate, ``g_lane[N].u_lane.u_window``) has a small skew of its own, up to
0.185 ns at the slow corner (lane 4), while the ten windows' means lie between
4.537 and 4.854 ns. Each SRAM clock pin is compared with the registers that
drive its address. At the slow corner the pins arrive between 0.552 ns before
(lane 1's write port) and 0.237 ns after the mean of their address
registers. The clock report lists every window and SRAM port. These
figures concern the block's own timing only, and the chip sees none of them.

Port budgets
------------

Budgets count from the mean arrival of the port's clock at the block's
registers (the table above), not from the clock pin. An input delay of
4.2 ns on ``st_*`` thus means that the data arrives 4.2 ns after
``cap_clk`` reaches the block's registers, which at the slow corner is
9.40 ns after the edge at the ``cap_clk`` pin. The registers next to the
ports sit within 0.40 ns of the mean at the slow corner, 0.22 ns at the
typical and 0.11 ns at the fast corner (sign-off's port skew).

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
the AHB address phase, which is decoded ahead of the read-data register. The
mode constraints pick the reference register with the procedures in
``/opt/signoff/sdc.tcl`` of the sign-off installation, so a tool that reads
them must have it in place.

Scan
----

``scan_mode`` selects test mode: it bypasses the capture reset's synchronizer
and opens the clock gates. ``scan_en`` shifts. The sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``cap_clk`` and chain 15
on ``hclk``. In functional use both control pins must be tied or driven to 0.

Pins
----

The outline is 2,528.16 x 1,947.52 um. Signal pins sit on the die edge, on
met3 on the west and east edges (0.8 x 0.3 um shapes) and on met2 on the
north and south edges (0.14 x 0.485 um). The supplies ``vccd1`` and ``vssd1``
are the met5 straps described below. The spans below are read from the final
DEF of the signed-off base layout (commit 3a42c6e). The pin placement is
frozen for the ECO, so the production revision has the same pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span (um)
   * - west
     - met3
     - 165
     - ``st_data[31:0]``; ``cap_clk`` (y = 944.18), ``cap_rst_n``,
       ``st_valid``, ``st_qualify``, ``st_trigger`` and ``st_data[95:32]``;
       ``st_data[159:96]``
     - three groups at the mouths of the channels between the west SRAM
       rows: y = 468.2 to 529.4, 937.4 to 998.6 and 1,406.6 to 1,474.6
   * - north
     - met2
     - 48
     - ``ts_value[47:0]``
     - x = 2,128.2 to 2,149.8
   * - east
     - met3
     - 130
     - ``mc_valid``, ``mc_data[127:0]``, ``mc_ready``
     - y = 489.3 to 593.3
   * - south
     - met2
     - 122
     - ``hclk`` (x = 2,471.81), ``hresetn``, the 86 ``ahb_*`` pins and the
       34 ``scan_*`` pins
     - x = 1,061.9 to 2,503.1

Power
-----

The block's signals use met1 to met4, and met5 carries its grid, which the
chip's grid connects to. The met5 straps run east to west, 1.6 um wide at a
27.2 um pitch, ``vssd1`` centred at y = 19.04 + 27.2 k um and ``vccd1`` at
y = 32.64 + 27.2 k um. They end at the core edges, x = 5.52 and
x = 2,522.64 um, and those ends are the feed points: 129 on each rail, 71 on
the west edge and 58 on the east edge. The 13 northernmost straps of each
rail stop at the keep-out (x = 2,177.52 um) and are fed from the west alone.
``signoff/power_sources.toml`` lists every feed point and is generated from
the routed DEF, so a change of the grid shows up in it.

The static drops of the chip's grid and of the block's grid add. The block
was signed off against the locked limit of 3% per rail, with ideal supplies
at its feed points, 8 mW for each SRAM (an estimate) and the power of the
testbench's workload run (405.5 mW at the typical corner). The whole
sign-off of the base (run ``base-final``) measured 1.26% on ``vccd1``
(22.7 mV) and 1.24% on ``vssd1`` (22.3 mV). The block's share of the chip's
limit is that measured drop, so with a chip limit of 3% per rail the chip's
grid must hold its own drop to the feed points under 1.74% (31.3 mV) on
``vccd1`` and 1.76% on ``vssd1``. Note that the block's locked limit is the
whole 3%, so its own sign-off would pass a later layout that takes more of
the chip's budget. The share is read again from each revision's sign-off
(``signoff.txt`` in its hand-off folder).

Keep-out
--------

The 350 um square at the north-east corner (x = 2,178.16 to 2,528.16 um,
y = 1,597.52 to 1,947.52 um) is the chip's process and temperature monitor
site. The block puts no cell, wire, fill or grid there. The LEF abstract
leaves the square out of its obstructions on every layer, so the chip's
router may use it, but the macro's outline still covers it, so a placer that
checks outlines reports the monitor as an overlap with the block.

SRAM timing
-----------

The SRAMs have a typical timing view only. The constraints derate their arcs
by 0.90 early and 1.10 late, and at the slow corner the late side also gets
the cells' slowdown from typical to slow, 1.95, for 2.145 in all. Every
figure through an SRAM, in sign-off and inside the block, is therefore an
estimate. No port arc of the timing models passes through an SRAM, because
every port is registered, but the block's internal margins do.

Revisions
---------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Production
   * - Use
     - engineering samples
     - production stepping
   * - Hold uncertainty
     - 40 ps
     - 60 ps
   * - Max transition
     - 1.5 ns
     - 1.0 ns
   * - Cells
     - the routed base
     - the base with the ECO's added and resized cells (at most 4% of
       instances, no flop added)
   * - Pins, outline, macros, clock tree, grid
     - as routed
     - unchanged
   * - Constraints
     - ``constraints/``
     - ``build/eco/constraints``, the base's with ``eco/constraints.patch``
   * - Sign-off configuration
     - ``signoff/dufftown_scu.toml``
     - ``signoff/dufftown_scu_eco.toml``
   * - Views
     - ``build/handoff/base``
     - ``build/handoff/production``

The production revision changes 21 cells of the base (11 buffers and an
antenna diode added, 9 cells resized) and the wiring of the nets round them, and
nothing else: ports, pins, outline, macros, clock tree, grid and every
register are the base's, as sign-off's frozen check confirms. No pin is
over the production limit of 1.0 ns at any corner, so the chip sees no
difference at the pins beyond the timing models.

The timing models leave the hold uncertainty to the chip's own constraints,
so the production models differ from the base's in their pins' transition
limit (1.0 ns) and wherever the ECO buffered or resized cells on port paths.
The production clock figures should match the base's, since the tree is
frozen, but they are measured again on the production layout's own
extraction. The count of cells that the ECO changed is in the production sign-off's
frozen check, which the hand-off's ``signoff.txt`` lists.

Speed grade
-----------

The speed grade ``dufftown_scu_fast`` runs ``cap_clk`` at 125 MHz (8.0 ns)
under the production rules (60 ps of hold uncertainty, 1.0 ns transition).
Its ports, pin places, outline, keep-out, grid, SRAMs, fabric and scan
clocks, port budgets in ns and function are the base's. It is a layout of
its own: different standard cells and registers (its RTL is selected by
the define ``SCU_FAST``; about 770 more registers), a clock tree of its own,
and an ECO on its routed database that buffers, sizes and moves cells but
changes no register (``runs/fast-eco.rst``). Its constraints are
``constraints/fast/``, its sign-off configuration
``signoff/dufftown_scu_fast.toml`` and its views ``build/handoff/fast``
(``make handoff-fast``).

The chip must balance to the speed grade's own mean arrivals, which are
about 0.42 ns later than the base's at the slow corner. The figures come
from ``make handoff-fast`` (its clock report) on the speed grade's layout
after its ECO (final DEF with SHA-256 ``69dfb45eba32…``, commit 6caa484)
with the parasitics of its whole sign-off run ``fast-final``, whose mean
``cap_clk`` arrival at ss (5.164 ns) and skew (0.660 ns) they match:

.. list-table:: Insertion delay and skew, speed grade (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``cap_clk``
     - ss_100C_1v60
     - 18,713
     - 4.921
     - 5.164
     - 5.581
     - 0.660
   * - ``cap_clk``
     - tt_025C_1v80
     - 18,713
     - 2.731
     - 2.878
     - 3.109
     - 0.377
   * - ``cap_clk``
     - ff_n40C_1v95
     - 18,713
     - 1.765
     - 1.870
     - 1.993
     - 0.228
   * - ``hclk``
     - ss_100C_1v60
     - 173
     - 0.712
     - 0.716
     - 0.719
     - 0.007
   * - ``hclk``
     - tt_025C_1v80
     - 173
     - 0.405
     - 0.408
     - 0.410
     - 0.005
   * - ``hclk``
     - ff_n40C_1v95
     - 173
     - 0.274
     - 0.276
     - 0.278
     - 0.003

The ten windows' means at the slow corner lie between 5.031 and 5.385 ns,
each with 0.022 to 0.111 ns of skew of its own, and the SRAM clock pins
arrive between 0.286 ns before (lane 5's write port) and 0.277 ns after
(lane 8's write port) the mean of their address registers. What differs
from the base for the chip: the mean ``cap_clk`` arrival (5.164 against
4.740 ns at ss), the timing models at 8.0 ns, the pins' transition limit
of 1.0 ns, and the power on the workload (463.1 mW at tt against 405.5 mW).

Spare cells and the metal revision
----------------------------------

The spare-cell revision ``dufftown_scu_spare`` is the production revision
with 1,391 spare cells in 89 islands, placed in sites that fill cells held.
Its register map, ports, pins, outline, macros, grid, clock tree and every
functional cell and net are the production revision's, as sign-off's frozen
check confirms; only the tie nets of the islands are new wiring. Its
constraints are the production revision's (``build/eco/constraints``), its
sign-off configuration ``signoff/dufftown_scu_spare.toml`` and its views
``build/handoff/spare`` (``make handoff-spare``). Every spare input is tied
low, every output is open, and every spare is ``dont_touch``; the unused
spare flops are on no scan chain, so the chains are the production
revision's. Its LEF, written by ``make handoff-spare``, is byte for byte
the production revision's, and its timing models have the same pins and
arcs, with the values of its own extraction.

.. list-table:: Spares left for a change (all of them, in the spare revision)
   :header-rows: 1

   * - Cell
     - Count
   * - ``sdfrtp_1``
     - 186
   * - ``nand2_1``, ``nor2_1``, ``xor2_1``, ``inv_2``
     - 186 each
   * - ``mux2_1``, ``a21oi_1``, ``buf_4``, ``dlygate4sd3_1``
     - 93 each
   * - ``conb_1``
     - 89

Each island's place and mix is in ``build/spare/islands.txt``, which
``make spare`` writes. The islands lie in the channels and bands between the
SRAMs and along the west and east edges, but none in the south channel
under the staging block: the nearest to the register file and the capture
control are the double islands at (1790.6, 77.5) and (1788.3, 112.9) um, 200
to 300 um west of them, and at (2498.9, 379.4) um on the east edge.

The metal revision ``dufftown_scu_metal`` would read 0x5343_5502 at ``ID``
and add ``STATUS`` bit 4 ``TRIGGERED`` (Dufftown-SCU interface, section
Metal revision). Its RTL, model, testbenches and sign-off configuration are
in the repository and pass their checks, but its layout is not built: the
metal change's nets do not route with every other net held
(``runs/metal-eco.rst``), so it has no views.

Views
-----

``make handoff`` writes each revision's views, from the routed layout and its
sign-off run, to ``build/handoff/base`` and ``build/handoff/production``
(``make handoff-base`` and ``make handoff-production`` for one). The layout,
database, constraints and sign-off run of each revision are make variables
(``HANDOFF_BASE_LAYOUT``, ``HANDOFF_BASE_SIGNOFF`` and so on, in
``tools/handoff.mk``). A hand-off stops if its sign-off run did not judge the
DEF that it hands off, or if a corner's parasitics are missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dufftown_scu.gds``
     - layout with the SRAMs merged, pin shapes also on datatype 20
   * - ``dufftown_scu.lef``
     - abstract: pins, and obstructions on every layer apart from the keep-out
   * - ``dufftown_scu_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - timing models of the functional mode, library named after the corner
   * - ``dufftown_scu.v``
     - routed netlist, without tap, fill and antenna diode cells
   * - ``dufftown_scu.def``
     - routed layout
   * - ``dufftown_scu_CORNER.spef``
     - sign-off's extraction at each corner (max, nominal and min RC)
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode
   * - ``signoff.txt``, ``signoff_report.json``
     - sign-off verdict, each check's state, and the slack, clock, IR-drop
       and frozen items
   * - ``clock_CORNER.txt``
     - insertion delay and skew, as in the table above

Each timing model is written in a session of its own, with that corner's
Liberty, its SPEF and the functional constraints without their input
drivers, so that neither a driving cell nor another corner's delays are
folded into its arcs. The SRAM derate follows the corner, as in sign-off.
The models cover the functional mode. Scan shift at 25 MHz keeps the
half-period budgets of the table above, which the block's sign-off checks in
its shift mode.

``make clock-report`` runs the clock report alone on any layout, one session
and one text file a corner, for example
``make clock-report CLOCK_LAYOUT=build/eco/layout
CLOCK_PARASITICS=build/signoff/NAME/parasitics
CLOCK_SDC=build/eco/constraints/func.sdc CLOCK_OUT=build/clock_report``.
It stops with an error when a corner's SPEF is missing or a clock reaches no
register.
