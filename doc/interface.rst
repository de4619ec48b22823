Dufftown-SCU interface
======================

Dufftown-SCU takes at most one 160-bit state vector a cycle on the capture
clock, codes every kept vector as a record and packs the records into 128-bit
words that it offers to the memory controller. Software controls it through
an AHB-Lite slave on the fabric clock. This page gives everything that can be
seen at the ports and registers. A decoder written from it recovers every kept
vector from the word stream, and the testbench and the reference model are
written from it.

The sizing parameter ``WINDOW_DEPTH`` (written D below) is 64. The window
index field is ``IW = clog2(D)`` bits wide, 6 at D = 64.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cap_clk``
     - in
     - 1
     -
     - capture clock, 108 MHz (9.259 ns), or 125 MHz (8.0 ns) in the speed grade ``dufftown_scu_fast``
   * - ``cap_rst_n``
     - in
     - 1
     - async
     - capture-domain reset, active low
   * - ``st_valid``
     - in
     - 1
     - ``cap_clk``
     - a state vector is present
   * - ``st_qualify``
     - in
     - 1
     - ``cap_clk``
     - the vector passes the front-end's qualifier
   * - ``st_trigger``
     - in
     - 1
     - ``cap_clk``
     - the vector is the trigger
   * - ``st_data``
     - in
     - 160
     - ``cap_clk``
     - the state vector, ten 16-bit groups
   * - ``ts_value``
     - in
     - 48
     - ``cap_clk``
     - the timing memory's timestamp
   * - ``mc_valid``
     - out
     - 1
     - ``cap_clk``
     - a word is offered on ``mc_data``
   * - ``mc_data``
     - out
     - 128
     - ``cap_clk``
     - the word
   * - ``mc_ready``
     - in
     - 1
     - ``cap_clk``
     - the memory controller takes the word
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``cap_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released in step with ``hclk``
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave (``ahb_haddr`` 12 bits, data 32 bits)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - scan shift enable and scan mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - 
     - scan chain ends; ``scan_out`` is 0 until chains are stitched

Every input is sampled by a register next to its pin on the rising edge of its
clock, and every output comes from a register. Two exceptions are written
into the constraints: ``mc_ready`` also enables the link's output register,
and the AHB address phase is decoded ahead of the read-data register.

Vectors and the qualifier
-------------------------

A vector is the value of ``st_data`` at a rising edge of ``cap_clk`` at which
``st_valid`` is 1. It is *kept* when ``st_qualify`` or ``st_trigger`` is 1,
and is otherwise discarded without trace or count. A trigger is therefore
never lost to qualification. ``ts_value`` is sampled at the same edge as the
vector.

Kept vectors are taken only while capture is active (see Capture control).
At other times every vector is ignored.

A kept vector without the trigger that equals the last *coded* vector in all
160 bits is *folded*: it adds one to the open run and is not coded. A vector
with the trigger is never folded, and after capture starts and after every gap
there is no last coded vector, so the next kept vector is always coded.

Slots
^^^^^

The qualifier handles one slot a cycle. The vector sampled at edge E0 is in
the slot that ends at edge E1. Within a slot the qualifier produces at most
one record of each kind, always in this order:

1. repeat record (the open run closes),
2. gap record (overflow ends),
3. data record (the slot's kept vector is coded),
4. marker record (the data record completed a marker interval),
5. pad (capture stops).

The largest slot is gap, data and marker, 28 + 184 + 51 = 263 bits. A repeat
and a gap never fall in one slot, because overflow closes the open run and no
run can open again before the next data record.

Runs
^^^^

A run holds the folded copies of the last coded vector. The repeat record
that closes a run is written in the first slot in which one of these holds:

- the slot's kept vector is coded (the repeat goes ahead of its data record),
- the run's oldest copy was folded four slots earlier (a copy folded in that
  slot is counted in it),
- overflow starts,
- capture stops.

A vector sent every cycle that repeats forever is thus coded once and then
written as repeat records of 5 copies each: data(X) in slot 0 and
repeat(5) in slots 5, 10, 15 and so on. No repeat record has a count of 0.

Latency bound
^^^^^^^^^^^^^

Records leave the qualifier in slot order and take a fixed seven cycles from
the end of their slot into staging. Every record written in the slot that
ends at E1 is in staging at E8, and a folded copy waits at most four slots, so
every kept vector (coded or folded) is in staging, up to the last bit of its
record and any marker behind it, no later than E12. Staging takes every bit
that arrives, so no traffic can stretch this bound.

Coding
------

Each of the ten lanes codes one 16-bit group. Lane k takes
``st_data[16k+15:16k]``. A lane keeps a window of D values and a dictionary of
256 sets of two values. Lanes work only on coded vectors, one after another
in slot order. The coding of a vector sees every update made by the vectors
coded before it and none made after.

Window
^^^^^^

The window is a list W[0] to W[D-1]. At capture start W[i] = i, so its entries
are distinct. For a value v:

- If W[p] = v, the lane code is 0 when p = 0, and 1 with payload p
  otherwise. The window then becomes W[0] = v and W[i] = old W[i-1] for
  1 <= i <= p; entries beyond p are unchanged.
- If v is in no entry, the window becomes W[0] = v and W[i] = old W[i-1] for
  every i >= 1, and the old W[D-1] leaves. The dictionary is then consulted.

Entries stay distinct, so p is unique.

Dictionary
^^^^^^^^^^

Set s of a value v is ``v[7:0] XOR v[15:8]``. Each set holds way 0 and way 1.
At capture start every way of every set holds 0. For a value that missed the
window:

- If way 0 of set s holds v, the lane code is 2 with payload (s, way 0).
- Else, if way 1 of set s holds v, the lane code is 2 with payload (s, way 1).
- Else the lane code is 3 with payload v (a literal), and the set is
  updated: way 1 takes the old way 0 and way 0 takes v.

A dictionary hit changes nothing. Note that 0 is in every set from the start,
so a value of 0 that has left the window is a dictionary hit.

Lane codes and payloads
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
     - Payload
     - Bits
   * - 0
     - window entry 0 (same as last time)
     - none
     - 0
   * - 1
     - window entry p, 1 <= p < D
     - p
     - IW (6)
   * - 2
     - dictionary way w of set s
     - s in bits 7:0, w in bit 8
     - 9
   * - 3
     - literal
     - the value
     - 16

Records
-------

Records form one bit stream. Bit 0 of a record is the first bit written, and
each field is written least significant bit first at the bit positions given
below. The first bit of every record is 1; a 0 where a record would start is
the pad.

.. list-table::
   :header-rows: 1

   * - Record
     - Kind (bits 0, 1, 2)
     - Value of bits 2:0
     - Fields after the kind
     - Length
   * - data
     - 1, 0, 0
     - 3'b001
     - bit 3 trigger; bits 23:4 lane codes, lane k in bits 5+2k:4+2k; then
       each lane's payload in lane order (lane 0 first)
     - 24 to 184
   * - repeat
     - 1, 0, 1
     - 3'b101
     - bits 18:3 count of further copies of the last coded vector, 1 to 65535
     - 19
   * - marker
     - 1, 1, 0
     - 3'b011
     - bits 50:3 timestamp
     - 51
   * - gap
     - 1, 1, 1
     - 3'b111
     - bit 3 a trigger was among the dropped vectors; bits 27:4 count of
       dropped vectors, saturating at 16,777,215
     - 28
   * - pad
     - 0
     - (bit 0 = 0)
     - the rest of the word is 0
     - 1 to 128

A run closes after at most five copies, so a repeat count never exceeds 5 in
this design. A decoder must still accept any count.

Words
^^^^^

Records are packed end to end with no gaps, across word boundaries. Stream
bit 128n + i is bit i of word n, which appears as ``mc_data[i]``. The pad is
the last record of every capture: it is one 0 bit followed by zeros up to the
end of its word, or a whole word of zeros when the stream stood exactly at a
word boundary. The next capture starts in the next word, from the reset state
of every window, dictionary, run and marker count.

Example: a capture that codes one vector whose ten lanes all hit window entry
0 writes the data record 24 bits long, bits 0 to 2 = 1, 0, 0, bit 3 the
trigger and 20 zeros; stopping then writes the pad at bit 24. The word is
``mc_data = 128'h1`` (``128'h9`` with the trigger).

Markers
^^^^^^^

The marker unit counts data records. When ``MARKER_INTERVAL`` is not 0 and a
data record brings the count to at least ``MARKER_INTERVAL``, a marker record
follows that data record in the same slot and the count starts again from 0.
The marker carries ``ts_value`` sampled with the vector of that data record.
Repeat and gap records are not counted, so at most one marker falls in a
slot. With an interval of 1 every data record has a marker behind it. A data
record coded while ``MARKER_INTERVAL`` is 0 sets the count to 0. The count
saturates at 65,535.

Overflow and gaps
-----------------

Staging holds 512 words in SRAM and an entrance queue of 16 words in
flip-flops. The queue's count is its complete words plus the open one,
which counts even when it is empty, at a word boundary. A slot's chunk
counts from E8, and complete words leave for the SRAM one an edge, in order,
while the SRAM has room; an SRAM word counts as free again from the edge
that reads it out towards the link. ``staging_accept`` is registered at
every edge: it falls when the count is over 6 or fewer than 24 SRAM words
are free, rises when the count is at most 3 and 48 or more are free, and
holds otherwise. The slot that ends at E1 is decided on the flag as
registered at E0, and overflow lasts for the slots decided on a low flag.
While overflow lasts, every kept
vector is dropped before it is coded, counted, and its trigger flag
remembered. The open run closes in the slot where overflow starts. In the slot
where overflow ends, a gap record carries the count and the trigger flag, and
the slot's kept vector, if any, is then coded as a data record. An overflow
during which no kept vector arrived writes no gap record and leaves the last
coded vector in place, so a run may continue after it. The first
vector coded after a gap is always a data record, never a repeat. Staging
itself never discards a word.

A decoder takes a gap record of count n as n kept vectors that are missing at
that place in the stream. The vector coded next is the first kept vector
after them.

Staging writes one word a cycle into its SRAMs, so the bits of a slot beyond
one word wait in the entrance queue. With ``mc_ready`` at 1 and 48 or more
SRAM words free, the flag falls once the records' bits beyond one word a slot,
counted from a slot at which the queue holds only its open word and added to
that word's fill, reach 640. A burst of all-literal records (184 bits) with
records of at most one word behind it at one a cycle therefore loses no vector
if it holds at most eleven from a word boundary, or nine from any fill; with
twelve from a word boundary the flag falls, and the kept vectors of the slots
decided while it is low are dropped. An all-literal run with no kept vector
behind it has its first 20 vectors coded before the first drop from a word
boundary, 19 from a fill of 24 to 79 bits and 18 from 80 bits or more. So a
stream can lose vectors although its records average under one word: 24
all-literal records and 40 of 40 bits, repeated, average 94 bits and lose 300
of every 1,280 vectors. The 512 words of SRAM absorb the link's stalls, such
as a refresh.

Link
----

A word is transferred at every rising edge of ``cap_clk`` at which ``mc_valid``
and ``mc_ready`` are both 1. ``mc_valid`` then stays 1 and ``mc_data`` stays
unchanged until the word is transferred. Words come in stream order, only
complete words are offered, and a word whose last record is the pad is
complete. With ``mc_ready`` held at 1 the link delivers one word every cycle
while staging holds complete words. With staging empty, the word that a
slot's records complete is offered from E13 and can be transferred at E14.
``mc_ready`` may change in any cycle, and a word offered is never
withdrawn.

Capture control
---------------

``CTRL.ENABLE`` and ``MARKER_INTERVAL`` reach the capture domain through a
transfer between clocks that repeats without end. A round of the transfer
takes at most 8 ``hclk`` and 8 ``cap_clk`` cycles, so the capture side sees a
written value within two rounds, under 500 ns. A value that is held for less
than one round may not be seen at all.

When the capture side sees ``ENABLE`` rise while it is idle, it runs a sweep of
256 cycles that clears every dictionary, and in the same cycles sets every
window to W[i] = i and clears the last coded vector, the run, the overflow
state, the drop count, the marker count and the status counters. No vector is
taken during the sweep. Capture is active from the cycle after the sweep.

When the capture side sees ``ENABLE`` fall while capture is active, the
slot's vector is not taken and the open run closes in that slot. If
overflow is on, the capture side takes no more vectors, waits until there is
room, and writes the gap record if any vector was dropped. The pad follows
in the same slot, which is the slot of the stop when overflow was off, and
the capture side is idle once the pad is in staging. A fall seen
during the sweep lets the sweep finish and then writes the pad alone, so every
capture that starts ends with exactly one pad. A rise seen while the capture
side is still stopping starts a new sweep after the pad.

``MARKER_INTERVAL`` may change at any time. The new value applies to the
data records coded after the capture side sees it, and the count is not
cleared by the change. When one round carries both a new
``MARKER_INTERVAL`` and an ``ENABLE`` fall, the new interval can already
apply to the last two data records before the stop.

Registers
---------

The slave has no wait states and never answers with an error. Only word
accesses are defined: ``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, and a
write writes all 32 bits. An address that is not in the table reads 0 and
ignores writes, and so do the unused bits of each register. A read of a
register in the transfer right after a write to it returns the written
value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5343_5501
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``MARKER_INTERVAL``
     - RW
     - 0
     - bits 15:0 data records between markers, 0 for none
   * - 0x00C
     - ``STATUS``
     - RO
     - 0, with bit 3 as below
     - bit 0 ``ACTIVE``, bit 1 ``BUSY`` (sweep or stop under way),
       bit 2 ``OVERFLOW``, bit 3 ``CAP_RESET``; ``ACTIVE`` and ``BUSY``
       are never 1 together
   * - 0x010
     - ``VECTOR_COUNT``
     - RO
     - 0
     - kept vectors taken in this capture, coded or folded, saturating
   * - 0x014
     - ``DROP_COUNT``
     - RO
     - 0
     - kept vectors dropped in this capture, saturating
   * - 0x018
     - ``WORD_COUNT``
     - RO
     - 0
     - words transferred on the link from the edge at which the sweep
       ends, which samples the first vector that the capture can take
       (words of an earlier capture that leave staging after it are
       counted), saturating

``STATUS`` bits 2:0 and the three counts are copies of capture-side values,
brought over by the same repeating transfer: a change on the capture side
reaches the register within two rounds, under 500 ns. ``CAP_RESET`` comes
through its own synchronizer. It is 1 within three ``hclk`` cycles of the
capture domain entering reset (the third ``cap_clk`` edge after
``cap_rst_n`` falls), and 0 again within three cycles of it leaving. A
capture-side value that changes in the same cycle as a read returns the
value before the change.

Resets
------

``hresetn`` resets the fabric domain: the register file and its side of the
transfer between clocks. The synchronizer that brings ``CAP_RESET`` over is
not reset, so ``STATUS`` is right in the first cycle after ``hresetn``. It
asserts asynchronously and
is released in step with ``hclk``, so its release is timed and the transfer
in the first cycle after it is accepted. Its minimum length is four ``hclk``
cycles (80 ns), which lets the capture side see the request fall and drop its
acknowledge before the fabric side looks at it again.

``cap_rst_n`` resets the capture domain. It is sampled by a two-stage
synchronizer on ``cap_clk`` in both directions, and a third flop resets the
domain. At the third edge after ``cap_rst_n`` falls, the link's valid flags
are cleared synchronously and the rest of the domain is reset from the third
flop just after that edge, so nothing changes inside the memory controller's
setup window. Its minimum length is four ``cap_clk`` cycles, with ``cap_clk``
running. The capture domain leaves reset three edges after ``cap_rst_n``
rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Capture domain
     - Fabric domain
     - Transfer between clocks
   * - ``cap_rst_n`` alone
     - idle, staging empty, words not yet transferred are lost, ``mc_valid``
       0, vectors ignored
     - registers keep their values, ``STATUS.CAP_RESET`` is 1
     - the handshake keeps its state: the acknowledge may fall during the
       reset but never rises. The capture side takes no request until one
       cycle after the reset and then takes the next one, so it receives
       ``CTRL`` and ``MARKER_INTERVAL`` again. If ``ENABLE`` is still 1, a new
       capture starts with a sweep.
   * - ``hresetn`` alone
     - runs on with the values it has
     - every register returns to its reset value
     - a request in flight either completes with the value held before the
       reset or is never taken, never a mix. After the reset the fabric side
       sends the reset values, so an active capture stops with its pad.
   * - both
     - as for ``cap_rst_n``
     - as for ``hresetn``
     - both sides idle. A request that was waiting when the resets overlapped
       is never taken, and the reset values are sent afterwards.

While the capture domain is in reset no vector is taken, ``mc_valid`` is 0,
and register accesses behave as at any other time, with ``STATUS`` reading
``CAP_RESET`` = 1 and the other status bits and counts as last transferred.
An AHB access is never accepted while ``hresetn`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - dictionary read of a set whose write-back is still in flight
     - the read sees the write, as if each vector were coded alone in slot
       order
   * - AHB write of ``CTRL`` while a transfer is in flight
     - the transfer carries the value held when it started, and the next one
       carries the new value
   * - AHB read in the cycle when a capture-side value arrives
     - the value before the arrival
   * - overflow starting inside a run
     - the run closes in that slot, then the drops are counted
   * - overflow ending on a copy of the last coded vector
     - gap record, then a data record for the copy
   * - marker interval completed by the data record after a gap
     - gap, data, marker, in that order in one slot
   * - trigger arriving during overflow
     - dropped and counted, and the gap record's trigger bit is 1
   * - capture stopped during overflow
     - the gap record is written when room returns, then the pad
   * - ``mc_ready`` falling while ``mc_valid`` is 1
     - the word stays offered until ``mc_ready`` returns
   * - sweep and a vector in the same cycle
     - the vector is ignored

Scan
----

``scan_mode`` = 1 bypasses the reset synchronizers, so ``cap_rst_n`` and
``hresetn`` drive the flip-flops' resets directly, and opens every clock gate
through its test enable. ``scan_en`` = 1 shifts the chains. In shift both
clocks run at 25 MHz. There are 16 chains, ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 14 hold capture-domain flip-flops and chain 15
holds the fabric domain's. Every flip-flop in use is on a chain except the
first stage of each synchronizer. The spare flip-flops of the revisions with
spare cells (instances named ``spare_*``) are on no chain while they are
unused, with their clock, data, scan and reset inputs tied. A spare
flip-flop that a metal change takes into use joins a chain of its own clock
domain, so a chain of the metal revision can be longer than the same chain of
the production revision.

Metal revision
--------------

The metal revision ``dufftown_scu_metal`` is the production revision with
spare cells, changed in the metal masks alone. Everything above holds for it
except the two differences below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Change
   * - 0x000
     - ``ID``
     - reads 0x5343_5502
   * - 0x00C
     - ``STATUS``
     - bit 4 ``TRIGGERED``, reset value 0

``TRIGGERED`` is 1 once the current capture has taken or dropped a kept
vector with ``st_trigger`` set. A trigger vector is always kept, and it is
never folded, so a vector that is coded or dropped in overflow sets it, and a
vector that is ignored does not. Once the capture side is idle, the flag is
1 exactly when the capture's word stream holds a data record or a gap record
with its trigger bit set.

The flag is a capture-side value like ``STATUS`` bits 2:0. It is cleared by
the capture reset, and at the end of the first cycle of each sweep together
with the counts, and it stays 1 after the capture stops until the next sweep
starts. It is brought over by the same repeating transfer as bits 2:0 and
follows their rules in each reset and their lag (see Registers). In the
fabric domain it reads 0 after ``hresetn``.

The spare-cell revision ``dufftown_scu_spare`` behaves exactly as the
production revision: ``ID`` reads 0x5343_5501 and ``STATUS`` bit 4 reads 0.

The capture side sets its flag two cycles after the trigger vector is
registered at the ports (the edge after the vector is taken or dropped). The
status transfer that loads its holding register at that edge still carries
the old value, and the next round carries the new one.

.. list-table::
   :header-rows: 1

   * - Case
     - ``TRIGGERED``
   * - trigger vector while capture is idle, stopping or in the sweep,
       including the first cycle of a sweep
     - the vector is ignored. The flag keeps its value, except that the
       sweep clears it at the end of its first cycle
   * - trigger vector taken in the first active cycle after the sweep
     - 1
   * - trigger vector dropped in overflow
     - 1, and the gap record's trigger bit is 1 as well
   * - trigger vector in the slot where ``ENABLE`` is seen to fall
     - the vector is not taken and the flag keeps its value
   * - flag set in the cycle when the capture side loads its status holding
       register
     - that round carries 0, the next round carries 1
   * - capture stopped after a trigger, then started again
     - 1 while idle, 0 after the first cycle of the new sweep. A round that
       loads in that first cycle still carries 1 with ``BUSY`` = 1, and the
       next round carries 0
   * - ``cap_rst_n`` alone, in any cycle of a transfer
     - the flag is cleared with the capture domain. The holding register
       keeps its value through the reset, so the register reads the value
       last transferred until the first round after the reset, which carries
       0. A round already in flight when the reset starts can complete
       during the reset and carries the value from before it, so the
       register may change while ``CAP_RESET`` is 1
   * - ``hresetn`` alone, in any cycle of a transfer
     - reads 0 from the reset. The capture side keeps its flag, so the first
       round after the reset brings back 1 if the capture had taken a trigger
       and no sweep has started since
   * - both resets, overlapping in any cycle of a transfer
     - reads 0 from the fabric reset, and the rounds after the resets carry 0

