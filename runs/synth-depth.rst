Window depth from trial synthesis
=================================

The window depth moves the block's size more than anything else, so the first
synthesis of the whole design was repeated at four depths with the slow
library and the technology LEF (no wire-load model), registers kept as
written. Cell counts include the ten clock gates and the fourteen SRAMs.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 16
     - 35,203
     - 9,934
     - 414,327
   * - 32
     - 46,650
     - 12,664
     - 545,008
   * - 48
     - 57,222
     - 15,394
     - 674,626
   * - 64
     - 69,277
     - 18,114
     - 801,775

The plan asks for about 75,000 cells, and the depth may go from 16 to 64.
Each step of 16 entries adds about 11,500 cells (2,730 flip-flops, each with
its compare and steering), so 64 comes nearest and the block now uses it. The
index field stays at 6 bits. The macros add 3,045,279 um2 in every case.

Figures from the synthesis of commit 4f41eee with the depth set by parameter
override, in the trial synthesis run; the committed RTL now has 64 as its
default.
