Metal revision testbench
========================

The metal revision reads 0x5343_5502 from ``ID`` and adds ``STATUS`` bit 4,
``TRIGGERED``, as the Dufftown-SCU interface gives them in its section
Metal revision. Its testbench is the released one with the patch
``tb.patch`` from this folder, which ``make metal-sources`` applies to the
copies under ``build/metal/tb``. Every run then expects the new ``ID``, and
every ``STATUS`` read is judged against the bench's own model of the flag.

The model rebuilds the capture side's flag from the decoded word stream. A
capture sets it two cycles after the first trigger vector that it took or
dropped, a capture reset clears it at its third edge, and a sweep clears it
at some time between its ``ENABLE`` write and 256 cycles before the
capture's first vector. A read must show a value that the flag held within
the 500 ns before it, or earlier where a capture reset held back the status
transfer, and it reads 0 in the first cycle after ``hresetn`` and may do so
until 500 ns after it. Where the flag held one value all that time the check
is exact, and each run prints how many of its reads were. Once a capture has
stopped, ``STATUS`` must show the flag exactly as its records do.

Runs
----

Sign-off takes at most 12 runs, so the metal revision's design file lists
the released runs without the second ``traffic`` seed, and adds
``+test=triggered``.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=triggered``
     - trigger vectors while idle, with the flag at 0 and at 1
   * -
     - a trigger in every cycle of a sweep, with the flag at 0 and at 1
       before it. Only a round loaded in the first sweep cycle may show
       ``BUSY`` with the old flag, and it carries the old ``VECTOR_COUNT``
   * -
     - one trigger in the first sweep cycle, in the last sweep cycle and in
       the first active cycle
   * -
     - the first trigger in the slot where ``ENABLE`` is seen to fall
   * -
     - a trigger dropped in overflow, with the gap record's trigger bit
   * -
     - triggers at every cycle of a transfer round, until one sets the flag
       in the cycle of a status load
   * -
     - ``cap_rst_n`` alone and both resets together at every cycle of a
       round, ``hresetn`` alone during a capture and at every cycle of a
       round while idle, and ``ID`` and ``STATUS`` right after each reset

How the cases are reached
-------------------------

The bench sends a kept vector every cycle in which only the top lane
changes, so every record is 40 bits, staging never fills, and
``VECTOR_COUNT`` grows by one a cycle. A ``STATUS`` read between two equal
counts comes from the same round, and the count dates the round's load to
the cycle. In every trial the flag must first show 1 at the same count
relative to the trigger vector (0 or 1 past it, 0 on the metal RTL). The run
fails unless some trial had a round loaded in the very cycle of the rise,
which must carry 0 with the next round carrying 1. The trigger is placed
against the count that the next round will load, at each of 28 cycles of
a round (at most 8 ``hclk`` and 8 capture cycles, 26 capture cycles at
108 MHz), and aimed triggers follow until that case has been seen.

After a ``cap_rst_n`` pulse of 40 cycles the capture side takes the waiting
``ENABLE`` one cycle out of reset, so its sweep starts a fixed number of
cycles after the domain leaves reset. A first capture measures that
number, and each later one then places its single trigger exactly. The stop
slot cannot be placed that way, so the stops are timed just after a round
lands, and the first one measures the delay from the write to the slot. The
next ones start a run of triggers at the delay seen most often so far, until
the first trigger is the first vector that the capture did not take.

The resets are placed at each of 28 cycles after a round was seen to land.
While idle no round can be seen, so each ``hresetn`` is counted from the
return of the flag after the one before.

No restart in our runs had a round loaded in the first cycle of its sweep,
so the run checks that case wherever it occurs but does not require it.

Running
-------

From the project root::

   make metal-sources
   make sim TEST=triggered RTL='$(METAL_RTL)' BENCH='$(METAL_BENCH)'

The run takes about 42,000 capture cycles (390 us), a quarter of a second
in Verilator as sign-off builds the bench, and a little over a second in the
simulator with its build.
