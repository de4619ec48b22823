Global routing at 55% starting utilization
==========================================

The placed design from the first floorplan did not route. Global routing on
met1 to met4 with the platform's 0.2 adjustment on every layer left 34,750
tracks of overflow, and 13% of the die asked for more than the router could
fill:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            358412        181458           50.63%             5 /  0 / 2662
   met2            357501        223549           62.53%             0 /  8 / 14367
   met3            265476        193689           72.96%             4 /  0 / 5190
   met4            245298         97893           39.91%             0 /  5 / 12531
   Total          1226687        696589           56.79%             9 / 13 / 34750

About 1,300 nets had to cross the band from y = 925 to 1525 um, where the
macros span the whole width and only the gaps beside them carry wires north
and south.

Cause
-----

We read the congestion report against the placement, gcell by gcell. Most
of the overflow was vertical (met2 and met4), in three places: the 66 um
channel between lanes 8 and 9 and the staging block above them, the 57 um
channel between the dictionary columns and the staging block, and the 25 um
gaps beside the macros. Neither the SRAM pin edges nor the channel mouths
stood out on their own.

The windows were the real cause. Each one is about 1,090 flops with its
compare and steering logic, and the two dictionary columns leave about
540,000 um2 of free area around lanes 0 to 7, which need about 870,000 um2
at the placed density. The placer therefore spread the windows into the
60 um strips along the die edges and into the staging channel, far from
their lanes. Lane 0's window ended 1.9 mm east of its SRAM, so its 64 hit
bits and its input crossed the whole macro field, and lanes 8 and 9 faced
the staging block's write edge across 66 um.

Fixes
-----

The staging block now stands on the south edge, read edges still facing the
link channel, and lanes 8 and 9 join the north row (MX, read edge down). The
band between them, 1,417 x 479 um, is the one place where whole windows fit
next to their SRAMs. All the spare width goes into the channel between the
dictionary columns and the staging block, and the west strip keeps its
25 um. The link channel is 110 um, enough for the 130 link pins.

The timestamp pins sit on the north edge from the end of the west block to
the keep-out, because the north row now reaches nearly to the keep-out.

Global routing now derates met3 and met4 by 0.1 instead of 0.2, because
they carry almost no pin access, while met1 and met2 keep 0.2.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow, 0.2 on all layers
     - met1 / met2 / met3 / met4
     - Die over 100%
     - Wire length (m)
   * - First floorplan
     - 34,750
     - 2,662 / 14,367 / 5,190 / 12,531
     - 13.3%
     - 6.80
   * - Staging south, lanes 8 and 9 north
     - 20,733
     - 3,340 / 7,590 / 4,243 / 5,560
     - 9.0%
     - 6.34
   * - Spare width into the middle channel
     - 16,765
     - 2,996 / 5,945 / 4,740 / 3,084
     - 9.3%
     - 6.41
   * - Same, with a soft blockage over that channel
     - 17,291
     - 1,865 / 7,005 / 3,858 / 4,563
     - 7.9%
     - 6.34

The soft blockage was dropped, since it only pushed the logic elsewhere. On
the kept placement, adjustments of 0.2, 0.2, 0.1 and 0.1 give 10,941 tracks
of overflow and 0.45, 0.35, 0.1 and 0.1 give 30,582. Placed setup slack is
+0.817 ns at the slow corner and hold -0.246 ns before the tree.

What is left
------------

The remaining overflow is horizontal in the channels of the west block
(6,680), vertical in the 25 um macro gaps (3,728) and in the middle channel
(1,957). The west block holds eight SRAMs in four rows with 60 to 70 um
channels, and the outline leaves no other arrangement under the macro rules,
because the fourteen SRAMs need about 3.1 rows of the core's width and the
keep-out shortens the north row. After three attempts (arrangement, channel
widths, a blockage) global routing still reports overflow at 55%, so the
design was routed anyway. Detailed routing then closed (``layout-55``), so
the global router's count is pessimistic for this design.

Placement density, routability-driven placement settings and cell padding
were not tried, because the free area is already filled to 59% and every
one of them raises the density elsewhere.
