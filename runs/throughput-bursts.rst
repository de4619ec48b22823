Run throughput-bursts: bursts of large records against the throughput requirement
==================================================================================

The requirements: "The block accepts one vector per cycle (108 M vectors/s),
sustained while records average at most one 128-bit word." The testbench's
``workload`` run, which gives sign-off's ``bench_vectors_per_kcycle`` goal,
codes each lane's values independently, so its records stay under a word on
average without long bursts of large records. This run measures bursts.

What was run
------------

``make burst-all`` at commit c7e11aa, on the released RTL (``base``, 9.259
ns), the speed grade (``SCU_FAST``, 8.0 ns) and the metal revision's patched
copies (``metal``, 9.259 ns). The bench is ``tests/burst/scu_burst_tb.sv``;
its logs are ``build/burst/base.log``, ``fast.log`` and ``metal.log``, and
``runs/excerpts/throughput-bursts.txt`` holds their figure, miss and verdict
lines.

Every vector is kept (``st_valid`` and ``st_qualify`` at 1, ``st_trigger``
at 0), one a cycle, with ``mc_ready`` at 1 and ``MARKER_INTERVAL`` at 0,
each pattern in a capture of its own. A literal vector gives every lane a
value that the capture has not seen, so its data record is 184 bits; a short
vector changes one group to such a value and repeats the other nine, so its
data record is 40 bits. "Behind 299 words" means that the link was stalled
while 208 literal vectors, one every other cycle, left 299 words in staging,
and released as the pattern started (460 words: 320 vectors). "After j
short records" means that j short vectors led the pattern, leaving the open
word 40 j modulo 128 bits full. The counts are read from
``VECTOR_COUNT`` and ``DROP_COUNT`` once the capture is idle.

Results
-------

The three RTLs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Records on average
     - Taken
     - Dropped
   * - all-literal run alone, from a word boundary, empty staging
     - 184 bits
     - the first 20
     - from the 21st on
   * - the same, behind 299 words and behind 460 words
     - 184 bits
     - the first 20
     - from the 21st on
   * - the same, after j short records (j = 1 to 15)
     - 
     - the first 20 at fills of 8 and 16 bits, 19 at 24 to 72, 18 at 80
       to 120
     - 
   * - all-literal burst, then 200 short records, from a word boundary
     - 
     - all, for a burst of up to 11
     - 5 for a burst of 12
   * - the same, after j short records (j = 0 to 15)
     - 
     - all, for a burst of up to 9 at every fill (11 at fills 0 to 16
       bits, 10 at 24 to 72, 9 at 80 to 120)
     - 
   * - 9 literal and 55 short, 20 times, empty and behind 299 words
     - 60 bits
     - 1,280 of 1,280
     - 0
   * - 24 literal and 40 short, 20 times, empty staging
     - 94 bits
     - 980
     - 300 (23%)
   * - the same, behind 299 words
     - 94 bits
     - 980
     - 300 (23%)
   * - 24 literal and 232 short, 5 times
     - 53 bits
     - 1,205
     - 75 (6%)

What it decided
---------------

The requirement is not met for bursts: three patterns whose records average
53 to 94 bits lose vectors. The block sustains one vector a cycle only while
the entrance queue absorbs the burst, that is while the bits beyond one word
a slot, plus the fill of the open word where the burst starts, stay under
640 (eleven all-literal records from a word boundary, nine from any fill). The
fills that the bench sets are multiples of 8 bits; the figures for other
fills follow from the same rule and were not run.
The miss is listed in ``signoff/pending`` as ``throughput_bursts``, and
``make burst-all`` passes only while it is listed. With the row removed the
run fails with "not listed (throughput_bursts)" for each of the three
patterns and exits with an error (``make burst`` at commit 724e0fd with the
row taken out of the working tree's ``signoff/pending`` for that run).

The cause is in staging: the four SRAMs take one 128-bit word a cycle, so
every bit over a word in a slot waits in the 16-word entrance queue, and
``staging_accept`` falls once the queue holds six complete words. Absorbing
the 24-literal burst of the second pattern would take a larger queue, which
changes the RTL of every laid-out revision; that was not done.
