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
In the speed grade the qualifier also gives ``lane_vector[159:0]``, its
port register at E0, and each lane takes ``in_value`` from it and registers
it at E1 itself (the lane's parameter ``OWN_INPUT_REGISTER`` is 1, and 0
passes an E1 value straight through for a lane tested on its own).
``slot_vector`` then has no reader.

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
and 48 are free. From the fullest queue that keeps the flag high (767
bits), the chunk that crosses the threshold and eight more of at most 263
bits can still arrive while nine words leave, so the queue peaks at 767 +
9 x 263 - 9 x 128 = 1,982 bits, 15.5 words of its 16.
The head word leaves at the same edge as its entry is written again, which
the queue's assertions check. With one word a cycle each way, a burst of
all-literal records (184 bits) grows the queue by 0.44 words a slot, and
only the queue absorbs it. A mix that averages 128 bits or less therefore
still loses vectors when it holds a longer burst than the queue absorbs;
the interface, section Overflow and gaps, gives that limit, and the design
review lists it as weakness W1.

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

Speed grade
-----------

The level ``dufftown_scu_fast`` is the same block at 125 MHz for state
clocks above 100 MHz: ``cap_clk`` at 8.0 ns with 0.24 ns of setup
uncertainty, built to the production rules (60 ps of hold uncertainty,
1.0 ns transition, hold buffers under 2% of the cell area). The ports,
their edges and budgets in ns, ``hclk``, the shift mode, the fourteen
SRAMs, the window depth of 64, the records and the outline stay as they
are, and so does every cycle seen at the ports. Its RTL changes are
selected by the define ``SCU_FAST`` in its own design file
(``designs/dufftown_scu_fast.json``, which also gives the bench its 8.0 ns
period), so the base and production revisions rebuild byte for byte. Its
constraints are ``constraints/fast/``, its layout scripts ``flow/fast/``.

What limits the clock
^^^^^^^^^^^^^^^^^^^^^

The signed-off base layout, timed at 8.0 ns on sign-off's own parasitics,
fails on 5,754 endpoints (run record ``fast-probe``). Most of the loss is
in the clock tree, which launches the worst paths 0.5 to 0.75 ns late and
spends about 0.5 ns more in the derate over its 5 ns of insertion delay,
and in wires that the floorplan made long. The rest is logic depth in the
dictionary compare, the qualifier's fold and the staging fill arithmetic.

Budgets
^^^^^^^

A full cycle at the slow corner leaves about 5.8 ns for logic and wire.
The tree is planned at 3.0 ns of insertion delay and 0.35 ns of skew, a
scan flop takes about 0.8 ns from clock to output and 0.5 ns of setup, and
the 5% derate on the part of the tree that launch and capture do not share
costs up to 0.3 ns (0.15 ns against a port, whose reference is the mean
arrival). Figures through the SRAMs rest on their typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Time (ns)
     - Taken by
     - Left for logic and wire (ns)
   * - register to register
     - 8.0
     - 0.24 uncertainty, 0.35 skew, 0.3 derate, 0.8 clock to output, 0.5
       setup
     - 5.8
   * - SRAM read into ``stored_word`` (estimate)
     - 4.0 (falling to rising edge)
     - 0.24, 0.35, 0.3, 0.1 duty-cycle distortion over the tree, 0.82 macro
       clock to ``dout1`` (0.384 x 1.95 x 1.10), 0.5 setup
     - 1.7
   * - state inputs ``st_``
     - 8.0 - 4.2 = 3.8
     - 0.24, 0.18 (half the skew, register against the mean), 0.15 derate,
       0.5 setup
     - 2.7
   * - timestamp ``ts_``
     - 8.0 - 4.6 = 3.4
     - as above
     - 2.3
   * - ``mc_ready`` into the link's output enables
     - 8.0 - 3.7 = 4.3
     - as above
     - 3.2, for a fan-out of 129 enables
   * - link outputs ``mc_``
     - 8.0 - 3.7 = 4.3
     - 0.24, 0.18, 0.15, 0.8 clock to output
     - 2.9
   * - scan ports of ``cap_clk`` in ``func``
     - 4.0 (half the period)
     - 0.24, 0.18, 0.15, then 0.5 setup (inputs) or 0.8 clock to output
       (outputs)
     - 2.9 (inputs), 2.6 (outputs)
   * - every port in ``shift``
     - 20.0 (half of 40 ns)
     - 1.2 uncertainty and the same tree terms
     - over 17

Port budgets count from the mean clock arrival at the capture domain's
registers, which the constraints take from the tree as built
(``at_mean_arrival``), so they follow the fast tree's own insertion delay.

The SRAM read stays a half-cycle read. The macro gives ``dout1`` after the
falling edge, and the base's read path lost its margin in 2.4 ns of buffered
wire between the read pins and ``stored_word``, not in the macro. With each
lane's ``stored_word`` beside its SRAM's read edge the path needs well
under the 2.1 ns. A read with a full cycle would need the read port on the
inverted clock, which moves the address and ``csb1`` into half a cycle
instead and adds an inverter to every SRAM clock, or a falling-edge data
register, which scan chains must then order. Neither gains anything that
the placement does not give.

Port registers stay next to their pins, and their clocks must arrive
within half the skew of the mean arrival on either side. An early input
register shrinks the input budget and draws hold delay cells onto the state
and timestamp paths (2.9 ns of them on ``ts_value[47]`` in the base), and a
late output register shrinks the output budget.

RTL changes
^^^^^^^^^^^

No stage is added. Every record still takes seven cycles from the end of
its slot (E1) into staging (E8), so the latency bound of the Dufftown-SCU
interface, Latency bound, holds as before with the run closed at four
slots.

.. list-table::
   :header-rows: 1

   * - Class
     - Change under ``SCU_FAST``
   * - broadcast into the windows, SRAM address
     - The qualifier's ``slot_vector`` loads ``in_data`` every cycle, so each
       lane now registers its own 16 bits of ``in_data`` at E1 instead, in
       copies that feed at most 16 window entries each and one that feeds
       the dictionary's hash. The copies sit in the lane's region, and the
       wire from the state pins becomes the E0 to E1 path, which has no
       logic.
   * - dictionary compare
     - The probe's set hash and its matches with the three write-back
       stages are registered at E3, one cycle early, and both ways of the
       read word and of each write-back word are compared in parallel. The
       result is selected with the registered matches ANDed with the
       registered write-back valid flags.
   * - qualifier
     - The compare with the last vector is ten 16-bit compares joined at
       the end, and ``fold`` selects late between the run-close flag, the
       run count and the repeat count computed for both of its values. The
       run age does not depend on ``fold``.
   * - staging
     - The append splits the chunk length into its word count and
       remainder, and only the 7-bit sum of the fill and the remainder is
       late. The queue count, the tail and every entry's write enable are
       computed from registers for 0, 1 and 2 extra words and picked by that
       sum's carry, and each 128-bit part of the alignment shifter has its own
       copy of the fill register.
   * - packer, scan outputs, ports, SRAM read
     - no RTL change; placement, chains and the tree

Dictionary forwarding at 8.0 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The read, the write and the forwarding depth do not move. Only the place
where the set matches are computed moves, one cycle earlier. For a vector
``V`` in the compare stage in the cycle that ends at E(n+1), its registers
at En are ``value_e3``, the set ``h(V)`` and one match flag for each
write-back stage. The match of stage 0 is taken at En from the write that
enters stage 0 at the same edge, which is the one of the vector compared
just before ``V``. The same compare takes the sweep's address during a
sweep, but no lookup is in flight then, so no test can reach that case. Its set is known during that cycle, but
whether that vector misses is known only at the edge, so the flag holds the
set equality and the registered ``write_valid[0]`` gives the rest. Stages
1 and 2 take their matches from stages 0 and 1 as they are before the edge.

Three vectors ``A``, ``B`` and ``C`` of the same set ``X``, each missing,
one a cycle:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``A``
     - ``B``
     - ``C``
     - Write-back stages after the edge
   * - E2
     - read of ``X`` taken by the macro
     -
     -
     -
   * - E3
     - ``stored_word``, matches against stages 0 to 2
     - read of ``X``
     -
     -
   * - E4
     - misses, ``W_A`` = {way 0, ``A``} into stage 0
     - matches: stage 0 gets ``h(A)`` = ``X``
     - read of ``X``
     - 0: ``W_A``
   * - E5
     - ``W_A`` taken by the write port
     - compares against ``W_A`` from stage 0, misses, ``W_B`` = {``A``,
       ``B``}
     - matches: stage 0 ``h(B)``, stage 1 ``h(A)``
     - 0: ``W_B``, 1: ``W_A``
   * - E6
     - ``W_A`` in the array after the falling edge of E5
     -
     - compares against ``W_B`` (youngest), misses, ``W_C`` = {``B``, ``C``}
     - 0: ``W_C``, 1: ``W_B``, 2: ``W_A``

A lookup of ``X`` read at E3, E4 or E5 finds ``W_A`` in stage 0, 1 or 2
when it is compared, and one read at E6 or later finds it in the array, so
the three stages still cover every read that misses the write. The read at E5
shares its cycle with the write of ``W_A`` and is held off by ``csb1`` as
in the base. A sweep fills the stages with cleared sets in the same way,
and no lookup is in flight during it, which the dictionary's assertion
checks.

Floorplan and clock tree
^^^^^^^^^^^^^^^^^^^^^^^^

The aim was one placement region for each lane, facing its dictionary's
read edge and the path from the state pins, with its ``stored_word``
beside the read pins, the packer and marker between the lanes and the
staging block, the link at the east pins, and a global route overflow
under 1,500 before any detailed route, against 11,501 in the base.

Ten such regions do not fit beside a two-by-two staging block in the fixed
outline. A column of two staging SRAMs and two dictionaries needs 1,928.1
um plus at least 17.9 um of grid steps, more than the core's 1,936.6 um,
four staging SRAMs in a column need 1,966 um, and a two-by-two block
leaves room for only two dictionaries above it where three need 1,489.3 um
of the 1,457.5 um left. The arrangement that fits puts the dictionaries in
three columns and three staging SRAMs in an east column, and it split the
staging logic over four channels: its global route overflow was 90,928,
and 65,211 without the regions. The speed grade therefore keeps the base's
macros and pins. Its chains run north and back south through a stripe each
so that both ends lie by their pins, each state input register's region
leaves more room for the buffers of its five lane copies, and a partial
blockage keeps the gap east of the west columns, through which every wire
from the west pins to the east part passes, at 40% density. The run record
``fast-floorplan`` gives the trials and their figures.

``cap_clk`` gets a pre-placed trunk of large clock buffers from its pin to
the lane regions and the other groups of sinks, and the tree builder runs
only below the trunk. Each window's clock gate sits beside its window and
its branch is built from there. The SRAM clock pins are balanced with the
registers that drive their addresses. The aims are an insertion delay under
3.0 ns at ss, a skew under 0.35 ns and a slew of at most 135 ps at tt on
every pin of the tree (buffers, gates and clock pins), 10% under the 150 ps
that sign-off's clock check holds at the typical corner. The constraints
set no slew limit of their own on clock paths, so at ss the tree is held to
the 1.0 ns of every net, and the clock report gives its slew at every
corner.

The lane input copies, the registered set matches and the staging fields
add about 900 flops, about 20,000 um2 with scan, so the starting
utilization in the fixed outline rises by about one point from the base's
55.1%. Hold at 60 ps is met by the tree's low skew on the window's
entry-to-entry shifts, which stay on their own gate's branch, and by port
registers near the mean arrival. The base needed hold buffers of 0.38% of
the cell area at 40 ps and 0.55% after its ECO at 60 ps, so the 2% limit
leaves ample room.

Scan chains start and end by the scan pins on the south edge, with a port
buffer on every head and tail, so no chain end crosses the die.

Spare cells and the metal revision
----------------------------------

A production block carries spare cells, so that a late functional change can
be made in the metal masks alone. The production revision has none, and its
ECO may add no flop, so the spares form a revision of their own,
``dufftown_scu_spare``: a stage on the routed production database, signed off
under the production rules, whose ``frozen`` check keeps everything of the
production revision except the spares. The first metal-only change,
``dufftown_scu_metal``, is then made on the spare revision's routed database.
The base, the production revision and the speed grade keep their layouts.

Spare islands
^^^^^^^^^^^^^

Each island holds a fixed mix and one tie cell that holds every input of the
island at 0. Outputs stay open, the flip-flops' clocks are tied, and every
spare is ``dont_touch``. Instances are named ``spare_<island>_<kind><n>``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Basic island
     - Island by the register file or capture control
   * - ``sdfrtp_1``
     - 2
     - 4
   * - ``nand2_1``, ``nor2_1``, ``xor2_1``, ``inv_2``
     - 2 each
     - 4 each
   * - ``mux2_1``, ``a21oi_1``, ``buf_4``, ``dlygate4sd3_1``
     - 1 each
     - 2 each
   * - ``conb_1``
     - 1
     - 1

A basic island takes about 125 um2. The islands lie on a grid of about
200 um over the standard-cell area (the channels, the bands along the SRAMs
and the open band), so that no point of that area is farther than about
150 um from one. A grid point that falls on the keep-out, an SRAM halo or a
state input register region moves to the nearest free sites outside it.
Larger islands sit beside the register file and the capture control at the
south edge, where control changes are most likely. The spares take 1% to 2%
of the cell area. They go into sites that fill cells held, and only the tie
nets are routed, with every other net held as it is.

An unused spare flop is on no scan chain. A spare flop taken into use
joins a chain of its own clock domain by metal, between two neighbours on the
same clock leaf.

The TRIGGERED change
^^^^^^^^^^^^^^^^^^^^

The metal revision adds ``STATUS.TRIGGERED`` and reads 0x5343_5502 at ``ID``.
In the RTL the capture control gains a flag, set when ``vector_taken`` or
``vector_dropped`` comes with the qualifier's registered trigger
``slot_trigger`` and cleared while ``sweep`` is 1, a bit of its status holding
register loaded on ``transfer_load``, and the register file a copy loaded on
``transfer_done``. The change is kept in ``eco/metal/`` as patches that make
applies to copies of the released files.

No tool computes a functional patch, and the resynthesized read mux would
not fit the spares, so the patch is made by hand on nets that the routed
netlist already has. The read mux already holds the ID read select
(``haddr`` is 0 and the transfer is a read) and the STATUS address select
as nets of their own. Each affected ``hrdata`` flop keeps its old data input
as one input of the new gate.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Domain
   * - ``o = vector_taken | vector_dropped``
     - ``nor2_1``, ``inv_2``
     - ``cap_clk``
   * - flag next state, ``!sweep & (flag | slot_trigger & o)``
     - ``a21oi_1``, ``nor2_1``
     - ``cap_clk``
   * - ``slot_trigger`` carried from the qualifier to the capture control
     - 2 ``buf_4``
     - ``cap_clk``
   * - flag, and its status holding bit with a load mux
     - 2 ``sdfrtp_1``, ``mux2_1``
     - ``cap_clk``
   * - fabric copy with a load mux on ``transfer_done``
     - ``sdfrtp_1``, ``mux2_1``
     - ``hclk``
   * - ``hrdata[4]``: the copy on a read of STATUS
     - ``nand2_1``, ``mux2_1``
     - ``hclk``
   * - ``hrdata[1:0]``: inverted on a read of ID
     - 2 ``xor2_1``
     - ``hclk``

With the clock branch below, that is 16 cells: three flops, three
``mux2_1``, two ``xor2_1``, two ``nor2_1``, three ``buf_4`` and one each of
``nand2_1``, ``inv_2`` and ``a21oi_1``, plus delay cells wherever hold needs
them. The capture-side
cells use the islands by the capture control, the fabric-side cells the
islands by the register file. ``slot_trigger`` leaves its flop in the middle
of the block, 1.3 mm from the capture control. One ``buf_4`` alone would
drive about 0.23 pF of wire, close to the 1.0 ns transition limit at ss, so
the ``buf_4`` of the island nearest the flop and another half way each
drive about 650 um. Antenna rules on these wires are met by layer changes,
since a metal change can add no diode.

Each new flop takes a leaf of the clock tree first and its island second.
The frozen tree's worst clock pin is at 149.1 ps of the 150 ps limit at tt,
and nothing may be resized, so the leaf must have slew headroom with the
added pin and wire. The capture control's leaves are small (a ``buf_2`` with
four to seven sinks, about 90 to 110 ps at tt), and a leaf reaches 150 ps at
about 29 fF, so each leaf can take two flops with about 30 um of wire. The
spare revision has no island that near (its nearest to the capture control
stands 200 um west, at the foot of the channel between the SRAM columns), so
the flag and its holding bit take a branch of their own: a spare ``buf_4``
on the capture control's clock net (a ``clkbuf_16`` that drives its
leaves), beside the two flops. On the chain they go between two window flops
of lane 1 beside the island, and their scan enable and the flag's reset come
from nets beside it. The fabric copy takes the leaf of the register file's
OVERFLOW copy (a ``buf_12`` with 15 sinks) and goes after it on chain 15.

The flag is reset with the capture domain, from the net of its reset tree
beside the island. The holding bit has no reset, as in the RTL, so its ``RESET_B``
goes to the island's tie-high output. The fabric copy takes the ``hresetn``
net of the register file's status copies.

New paths and their budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``slot_trigger``, ``vector_taken``, ``vector_dropped`` and ``sweep`` to
       the flag
     - one ``cap_clk`` cycle, 9.259 ns less 0.278 ns uncertainty
   * - flag to its holding bit
     - one ``cap_clk`` cycle, and hold at ff with 60 ps
   * - holding bit to the fabric copy
     - the existing 9.259 ns bound between the clocks, as the other status
       bits
   * - ``ahb_haddr`` to ``hrdata[4]`` and ``hrdata[1:0]``
     - the 10 ns input budget within the 20 ns ``hclk`` cycle, less 0.6 ns
       uncertainty
   * - hold into the flag from ``sweep`` (one ``nor2_1``),
       ``vector_taken`` and ``vector_dropped``
     - hold at ff with 60 ps, across leaves within 15 ps
   * - ``transfer_load`` and ``transfer_done`` into the load muxes, and the
       copy into ``hrdata[4]``
     - one cycle of each clock, as the other status bits
   * - the nets that gain a pin (the read selects, ``transfer_load``,
       ``transfer_done``, ``sweep``, the reset and scan-enable nets)
     - their paths as signed off, with the new wire
   * - the two ``slot_trigger`` stretches
     - 1.0 ns transition at ss
   * - recovery and removal of the flag and the copy
     - as the other flops of their resets, at ss and ff
   * - scan paths through the new flops
     - the shift mode's 40 ns, and hold at ff with 60 ps
