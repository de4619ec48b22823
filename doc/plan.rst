Dufftown-SCU plan
=================

Dufftown-SCU is the compressed-storage block of the logic analyzer's
acquisition ASIC. It codes one 160-bit state vector a cycle at 108 MHz into
records, packs them into 128-bit words and holds them in staging until the
memory controller takes them. The behaviour at the ports and registers is in
the Dufftown-SCU interface. This page gives the units, the pipeline, the
memories, the clocks and the floorplan, with the sizes and margins behind
them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - top
     - ``dufftown_scu``
     - port registers of the link, reset synchronizers, wiring
   * - qualifier
     - ``scu_qualifier``
     - port registers of ``st_`` and ``ts_``, keep and fold, runs, overflow,
       gap count, pad at stop
   * - capture control
     - ``scu_capture_ctrl``
     - capture side of the control transfer, sweep, start and stop, status
       counts
   * - coder lane (ten)
     - ``scu_coder_lane`` with ``scu_mtf_window`` and ``scu_dictionary``
     - one 16-bit group: window, dictionary on one 256x32 SRAM, lane code
   * - marker
     - ``scu_marker``
     - data record count and marker flag
   * - record packer
     - ``scu_record_packer``
     - record assembly and one chunk of up to 263 bits a slot
   * - staging
     - ``scu_staging`` with ``scu_link_output``
     - entrance queue, four 512x32 SRAMs, link output, overflow threshold
   * - register file
     - ``scu_ahb_regs``
     - AHB-Lite slave and the fabric side of the control transfer
   * - wrappers
     - ``scu_sram_256x32``, ``scu_sram_512x32``, ``scu_clock_gate``,
       ``scu_sync``, ``scu_reset_sync``
     - the only places that name kit cells and macros

Pipeline
--------

Edges are counted on ``cap_clk`` from E0, at which the port registers sample
a vector. Every stage is a register with no stall, so a record's latency is
fixed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registered at this edge
   * - E0
     - qualifier
     - ``st_`` and ``ts_`` port registers
   * - E1
     - qualifier
     - the slot: repeat, gap, data and pad flags with their fields, the
       coded vector and its timestamp
   * - E2
     - lane, marker
     - window updated (the one-cycle loop), one-hot hit vector, SRAM read
       address taken by the macro; marker flag
   * - E3
     - lane
     - SRAM read data, hit position encoded
   * - E4
     - lane
     - both ways compared with forwarding, lane code and payload, write-back
   * - E5 to E7
     - packer
     - payload lengths and offsets, payload compaction, record merge into
       one chunk with its length
   * - E8
     - staging
     - chunk appended to the entrance queue

A write-back registered at E4 is sampled by the macro at the next edge and
written after that cycle's falling edge, so the reads of the next three
vectors miss it. The third of those reads falls in the same cycle as the
write, which the macro does not define. The dictionary therefore keeps three
write-back stages and takes the youngest matching one in place of the read
data, and it holds the read port off (``csb1`` high) when the read set equals
the set being written. The sweep's writes of 0 go through the same stages, so
the first vectors after a sweep see the cleared sets too.

Unit connections
----------------

The names below are the ports between units. All run on ``cap_clk`` except
the register file's.

Qualifier outputs, registered at E1: ``slot_repeat`` with
``slot_repeat_count[15:0]``; ``slot_gap`` with ``slot_gap_trigger`` and
``slot_gap_count[23:0]``; ``slot_data`` with ``slot_trigger``,
``slot_vector[159:0]`` and ``slot_timestamp[47:0]``; ``slot_pad``. Its inputs
from staging and capture control are ``staging_accept`` (registered, with
hysteresis), ``capture_active``, ``stop_request`` and ``clear`` (one cycle,
at the start of the sweep). It returns ``stop_done`` in the slot of the pad.

Lane k: inputs ``in_valid`` (= ``slot_data``), ``in_value`` (=
``slot_vector[16k+15:16k]``), ``clear``, ``sweep``, ``sweep_addr[7:0]``,
``test_enable`` (= ``scan_mode``); outputs registered at E4:
``out_valid``, ``out_code[1:0]``, ``out_payload[15:0]`` (right-aligned).

Marker: inputs ``slot_data``, ``slot_timestamp``, ``interval[15:0]``,
``clear``; outputs registered at E2: ``marker_valid``,
``marker_timestamp[47:0]``.

Packer: inputs the qualifier's slot fields at E1, the marker's at E2, the
lanes' at E4; it delays each to E4 and registers at E7 ``chunk_valid``,
``chunk_bits[262:0]`` (first stream bit at bit 0), ``chunk_length[8:0]``
and ``chunk_close`` (the chunk ends with the pad, which is counted in the
length as one 0 bit).

Staging: inputs the packer's chunk; outputs ``mc_valid``, ``mc_data``,
``staging_accept`` and ``word_sent`` (one cycle a word transferred); input
``mc_ready``. ``link_reset`` clears the link's valid flags one edge before
the rest of the capture domain.

Staging and overflow
--------------------

Staging is a 16-word entrance queue in flip-flops, whose tail word is the open
one, then the four 512x32 SRAMs as one 512 x 128-bit FIFO, then a four-word
link buffer and the output register. The queue moves one complete word a cycle
into the SRAMs, and the link reads one a cycle.

The qualifier decides at E1 on ``staging_accept`` registered at the edge
before, so up to eight slots of at most 263 bits (16.4 words) can still arrive
while the SRAM FIFO takes at least eight words. ``staging_accept`` falls when
the queue holds more than 6 words (the open one included) or the SRAM FIFO has
fewer than 24 free words, and rises again when the queue holds at most 3 words
and 48 are free. The queue holds up to 7 words (the open one counted) when
the flag falls, so it peaks at about 7 + 16.4 - 8, or 15.5 words of its 16.
The head word leaves at the same edge as its entry is written again, which
the queue's assertions check. With one word a cycle each way, a burst of all-literal records (184
bits) grows the queue by 0.44 words a slot, so about eight such slots in a row
are absorbed from an empty queue before overflow, and a mix that averages 128
bits or less never fills it.

The link buffer holds four words because a read issued at one edge lands in
the buffer two edges later. With three words in flight and one in the output
register, the link delivers a word every cycle while ``mc_ready`` stays high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``cap_clk``
     - 9.259 ns
     - 40 ns
     - 0.278 ns (3%)
     - 0.04 ns
     - qualifier, lanes, packer, marker, staging, capture side of the
       control transfer, all fourteen SRAMs
   * - ``hclk``
     - 20 ns
     - 40 ns
     - 0.6 ns (3%)
     - 0.04 ns
     - register file and the fabric side of the control transfer

The clocks are asynchronous. Exactly three kinds of signal cross between
them: the transfer's request and acknowledge, each through a two-flop
synchronizer, the held control and status words, which are stable while the
request or acknowledge that qualifies them is up, and the capture domain's
reset state, which has its own synchronizer into ``hclk``. The constraints
bound every crossing path by a maximum delay, so the held words settle well
before the synchronizer's second stage samples.

Each lane's window sits behind its own clock gate (``sky130_fd_sc_hd__sdlclkp``),
enabled when a coded vector enters the lane or the sweep clears the window.
The gate's test enable is ``scan_mode``, so every window is clocked in scan
shift.

``cap_rst_n`` passes two synchronizing stages and a third flop before it
resets the capture domain, so both its assertion and its release are
synchronous to ``cap_clk`` and are timed as recovery and removal. The
second stage also clears the link's valid flags, one edge before the rest
of the domain, so ``mc_valid`` and the words behind it never change inside
the memory controller's setup window. In scan mode the stages are bypassed
and the port drives the resets directly.

Floorplan
---------

The outline follows from the starting utilization. Synthesis gives 801,775
um2 of cells, and scan flops and taps bring that to about 0.943 mm2. At 55%
the free area must be 1.714 mm2. The fourteen SRAMs take 3.045 mm2 and the
part of the keep-out inside the core 0.119 mm2, so the core is 4.878 mm2,
or 2,517.12 x 1,936.64 um at 1.30:1 (5,472 sites by 712 rows). The die adds
5.5 um on each side, 2,528.16 x 1,947.52 um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (lower-left corner, um)
     - Orientation
     - Why
   * - lanes 0 to 7
     - two columns at x = 30.8 and 535.9, rows at y = 65.6, 534.8, 1004.0
       and 1480.1
     - R0, read edge up
     - next to the state pins on the west edge; each lane's window sits in
       the channel above its SRAM
   * - lanes 8 and 9
     - north row at x = 1104.5 and 1609.5, y = 1480.1
     - MX, read edge down
     - their windows fill the open band below them
   * - staging slices 0 and 1
     - south row at x = 1104.5 and 1812.9, y = 67.3
     - R0, read edge up
     - the write edges face the south edge's logic
   * - staging slices 2 and 3
     - x = 1104.5 and 1812.9, y = 598.6
     - MX, read edge down
     - read edges face slices 0 and 1 across the 110 um link channel

Every SRAM keeps at least 25 um at its sides and at least 60 um at its top
and bottom edges, where most of its pins are, and no two macros abut. The
state pins are on the west edge, the link's 130 pins on the east edge in the
link channel, the timestamp pins on the north edge between the west block
and the keep-out, and the AHB and scan pins on the south edge. The keep-out
is a placement blockage and a routing blockage on every layer, the rows stop
1.5 um short of it, and the grid's straps end at its edge.

The first arrangement followed the architecture, with SRAM rows along the
north and south edges, and a second one put lanes 8 and 9 under the staging
block. Both overflowed at global routing, because the windows (about 1,090
flops each with their compare and steering logic) were pushed into narrow
channels far from their lanes. The run records ``route-55`` and
``layout-55`` give the figures.

Power grid
----------

The grid has met1 rails on every row, met4 straps of 1.6 um at a 27.14 um
pitch and met5 straps of 1.6 um at a 27.2 um pitch, and the met5 straps
cross every SRAM and drop onto its met4 supply ring. Every layer stops at the
keep-out. For IR analysis the grid is fed only at the ends of the met5
straps on the block's west and east edges, which is where the chip's grid
connects, and each SRAM draws 8 mW.
