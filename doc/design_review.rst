Design review
=============

The architecture plan was reviewed against the requirements before design
work, and a second set of cases was worked through the plan later. Each row
gives the failing case, its severity, the fix now in the specification or the
plan, and the test or run that covers it. Bench runs are named by their
``+test`` argument, model tests by their function in the reference model's
test file, and layout checks by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 126-bit data record starts a word, a repeat follows and capture
       stops with 2 bits free. A 3-bit pad kind does not fit, so the decoder
       loses its place.
     - serious
     - The pad is a single 0 bit and every record starts with 1.
     - bench ``word_ends``; model ``test_r1_word_126_bits_full`` and the two after it
   * - R2
     - X, X, X with the trigger on the third copy, then Y, gave data(X),
       repeat(2), data(Y), and the trigger was lost.
     - serious
     - A vector with the trigger never folds.
     - bench ``runs``; model ``test_r2_trigger_in_run``
   * - R3
     - A run spanning an overflow put the gap after the repeat, so the decoder
       showed the wrong vectors.
     - serious
     - Overflow closes the run at once, and the first vector coded after a
       gap is always a data record.
     - bench ``overflow``; model ``test_r3_overflow_inside_run_ends_on_copy``
   * - R4
     - The 12-cycle bound covered only a record's first bit and not folded
       copies.
     - serious
     - Records move through a fixed seven-stage pipeline into a flip-flop
       entrance queue that takes every chunk in one cycle, and a run closes
       when its oldest copy is four slots old.
     - assertions in the qualifier and staging in every bench run; model
       ``test_r4_run_closes_at_four_slots``
   * - R5
     - A second capture folded its first vector into the old run and coded
       against the old windows.
     - serious
     - The enable sweep also resets every window, the run, the last coded
       vector and the marker count.
     - bench ``captures``; model ``test_r5_two_captures_on_same_data``
   * - R6
     - The first AHB transfer after ``hresetn`` was lost behind a two-flop
       release.
     - serious
     - ``hresetn`` is taken directly in the fabric domain and its release is
       timed.
     - bench ``fabric_reset``; timing of ``hresetn`` in ``func``
   * - R7
     - A reset of one side tore a transfer between clocks, and ``mc_valid``
       could drop inside the controller's setup window.
     - serious
     - Crossing data registers are not cleared by the sender's reset, the
       transfer repeats without end, and the link's valid flags clear
       synchronously.
     - bench ``capture_reset``, ``fabric_reset``, ``both_resets``
   * - R8
     - A lane input flop at 150 fF and a clock leaf with 100 sinks pass 1.5 ns
       but fail the production 1.0 ns, on frozen cells.
     - serious
     - The base layout builds the clock tree and every flop-driven net to
       1.0 ns.
     - the layout report of run ``layout-55`` (clock pins 0.256 ns, flop outputs 0.977 ns)
   * - R9
     - Five north SRAMs did not fit west of the keep-out.
     - serious
     - No row of five on the north edge. The arrangement that routes has
       lanes 0 to 7 in two west columns, lanes 8 and 9 in the north row west
       of the keep-out and the staging block on the south edge, and it is
       shown to fit with its channels.
     - ``make check-floorplan`` on the placed layout
   * - R10
     - SRAM pins on the side edges were covered by abutted macros.
     - serious
     - 25 um beside every macro, no abutment on a side with pins.
     - ``make check-floorplan``; pin access at routing
   * - R11
     - Three all-literal records overran a packer store sized from one cycle.
     - serious
     - The packer keeps no store. Every slot's chunk goes into the 16-word
       entrance queue, and overflow is decided on its fill.
     - bench ``overflow`` (absorbed burst and one that causes a gap);
       assertion that the queue never overflows
   * - R12
     - 130 link pins did not fit a 60 um channel on the east edge.
     - serious
     - The staging block's link channel is 110 um high.
     - ``make check-floorplan``
   * - M1
     - An interval of 1 or 2 could put two markers in one slot.
     - minor
     - Markers count data records only.
     - bench ``markers``; model ``test_m1_interval_of_one``
   * - M2
     - Window entries that reset to one value gave a hit vector with many
       bits.
     - minor
     - Entries reset to W[i] = i.
     - model ``test_m2_initial_window_distinct``; bench ``captures``
   * - M3
     - The SRAMs have a typical view only.
     - minor
     - The constraints give the SRAM arcs 10% and the cells' slowdown at the
       slow corner, and figures through the SRAMs are marked as estimates.
     - sign-off ``sdc`` check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four 184-bit records among twelve of 24 bits (a mean of 64) made a
       reserve computed from record sizes declare overflow.
     - serious
     - A flip-flop entrance queue takes each slot's chunk at E8, so latency
       is fixed and only free space starts overflow.
     - bench ``overflow`` and ``workload``
   * - S2
     - A trigger dropped during overflow, and then a stop before room
       returned, lost both the trigger and the gap record.
     - serious
     - The gap record carries a trigger bit, a stop during overflow waits for
       room and writes the gap before the pad, and the sweep clears the drop
       count.
     - bench ``overflow``; model ``test_trigger_dropped_during_overflow`` and
       ``test_stop_during_overflow``
   * - S3
     - The asynchronous assertion of ``cap_rst_n`` reached the D inputs of the
       link's output flops inside their setup window.
     - serious
     - ``cap_rst_n`` is synchronized in both directions. The link's valid
       flags clear at the second edge and the rest one edge later.
     - bench ``capture_reset``; recovery and removal timing
   * - S4
     - A two-word link buffer gave two words in three cycles.
     - serious
     - The link buffer holds four words, so a word leaves every cycle.
     - bench ``workload`` with records close to one word

Speed grade review
------------------

The plan's section Speed grade was reviewed by a reviewer who had only the
requirements, the interface and the plan. The forwarding cases (three and
four misses of one set in a row, a hit on a value still in a write-back
stage, a lookup two and three cycles after a miss, other sets with equal
hashes, the first lookups after a sweep), the argument against an added
stage, the lane input registers around the sweep, the overflow reserve and
the resets without clear of the new registers were worked through and
held. The table gives what did not.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clock-slew aim named clock pins at tt, while the requirements
       build a tree with a clock-path slew limit to that limit at the slow
       corner, where 135 ps at tt is about 260 ps.
     - serious as reported
     - The constraints set no clock-path slew limit, so the 150 ps bar is
       sign-off's clock check at tt and the tree is held to 1.0 ns at ss like
       every net. The aim now covers every pin of the tree, and the clock
       report gives the slew at all three corners.
     - ``make fast-clock-report`` at ss, tt and ff; sign-off ``clocks`` and
       ``electrical`` on the fast layout
   * - G2
     - The budgets left out the derate on the unshared part of the tree (up
       to 0.3 ns, 0.15 ns at a port) and the duty-cycle distortion of a
       half-cycle path, and did not mark the SRAM figures as estimates.
     - minor
     - Budgets recomputed with both terms, SRAM rows marked as estimates.
     - sign-off ``slack`` on the fast layout
   * - G3
     - The port rule bounded only an early register clock, had no row for
       ``mc_ready`` into 129 enables, and did not say where the port budgets
       are counted from.
     - minor
     - Port registers within half the skew of the mean on either side, an
       ``mc_ready`` row, and the mean arrival taken from the tree as built.
     - sign-off ``sdc`` and ``clocks`` (port skew) on the fast layout
   * - G4
     - The scan row's arithmetic was off (2.8 to 3.1 ns, not 2.3 to 2.8) and
       the shift mode had no row.
     - minor
     - Rows for the scan ports in ``func`` and for every port in ``shift``.
     - sign-off ``slack`` in both modes
   * - G5
     - The chunk's word count and remainder are bits of its length, so
       registering them takes nothing off the append: the fill plus the
       remainder still carries into the word count (fill 100 or 127 with
       263 bits gives two or three words).
     - minor
     - The append computes its counts, tail and write enables from
       registers for each possible carry and picks one with the late 7-bit
       sum, and the shifter's fill copies reset and load exactly like the
       fill, which an assertion checks.
     - unit ``scu_packer_staging_tb`` and bench ``overflow`` and
       ``word_ends`` in both configurations
   * - G6
     - The plan's and the interface's figures for an all-literal burst
       (eight vectors) and the queue's fill when the flag falls (7 words)
       did not follow from the thresholds.
     - minor
     - Twelve such vectors from a word boundary reach the threshold and 20
       are coded before the first drop (the interface, section Overflow and
       gaps, gives the figures for every fill); the queue holds up to 8
       words when the flag falls and peaks at 15.5. Both documents
       corrected.
     - bench ``overflow``; ``make burst-all`` (run ``throughput-bursts``)
   * - G7
     - The starting utilization was not restated for the added registers in
       the fixed outline.
     - minor
     - About 900 flops and 20,000 um2 more, about one point of utilization.
     - floorplan check on the fast layout
   * - G8
     - The interface gave only the 108 MHz clock.
     - minor
     - The Ports table gives the speed grade's 125 MHz.
     - sign-off ``bench`` at 8.0 ns on the fast configuration

Spare cells and metal revision review
-------------------------------------

The architecture plan's section on spare cells and the metal revision was
reviewed before design work (S1 to S5). The specification and plan sections
written from it were then reviewed by another reviewer who had no part in
either and read only the requirements, the interface and the plan (S6 to
S22). The gate patch's functions, the nets it uses, the cell count, the
flag's timing against the specification and each reset in each cycle of a
round were worked through and held. The table gives what did not, with the
fix now in the plan or the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares in the production revision would add about 200 flops to a
       level whose ECO may add none, and its ``frozen`` check keeps the
       logic and the clock tree of the base. The production revision would
       no longer be the one released.
     - serious
     - The spares form their own revision, ``dufftown_scu_spare``, a stage on
       the routed production database with its own limits and a ``frozen``
       check against the production revision that excepts only ``spare_*``.
     - sign-off of the production revision (final DEF byte for byte) and of
       the spare revision (``frozen``)
   * - S2
     - The ID change was not costed. ID is a constant in the read mux ahead
       of the read-data register, so 0x5343_5502 changes ``hrdata`` bits 0
       and 1 as well as bit 4, and a resynthesized cone of each bit is a wide
       mux that no island holds. The timed path that changes is
       ``ahb_haddr`` into the read-data register.
     - serious
     - The patch uses nets that the routed netlist already has and is
       counted by cell kind before islands are chosen (14 cells). Islands by
       the register file and capture control are twice the size, with four
       ``xor2_1``. The budget is stated on the input path.
     - the metal ECO record (cells by kind, island and distance); sign-off
       ``equiv`` against the patched RTL's netlist
   * - S3
     - Clocking a used spare flop could fail ``clocks`` and hold: the frozen
       tree's worst clock pin is at 149.1 ps of 150 ps at tt, nothing may be
       resized, and a new pin with its wire adds load and delay to a leaf.
     - serious
     - Each new flop's leaf is chosen first, for slew headroom and for skew
       to its chain neighbours, then the island. Hold is met with spare
       delay cells where needed.
     - clock report of the metal revision for each leaf that gained a sink;
       sign-off ``clocks`` and ``slack``
   * - S4
     - Unused spare flops were on no chain, against the specification's rule
       that every flip-flop but the first synchronizer stages is on one.
     - serious
     - The rule covers every flop in use. Unused ``spare_*`` flops are
       exempt, and a spare flop taken into use joins a chain of its own
       clock domain by metal.
     - scan shift through all 16 chains on the metal revision; the spare
       revision's own checks
   * - S5
     - The RTL change under a define would edit the released RTL, which the
       requirements keep as it is for an ECO.
     - serious
     - The RTL, model, unit testbench and testbench changes are patches in
       ``eco/metal/`` that make applies to copies.
     - sign-off ``lock``; the released revisions rebuilt byte for byte
   * - S6
     - One ``buf_4`` driving the 1.3 mm ``slot_trigger`` wire to the
       capture control would see about 0.23 pF, 0.93 to 1.05 ns at ss
       before the far end's RC, against the 1.0 ns limit.
     - serious
     - Two ``buf_4``, one by the flop and one half way, each driving about
       650 um (15 cells).
     - sign-off ``electrical`` on the metal revision
   * - S7
     - The capture control's leaves are ``buf_2`` with five to seven sinks,
       and the first choice (103 ps at tt) left about 5 fF, some 30 um of
       wire, for two new clock pins.
     - serious
     - The flag and its holding bit take the leaf with the most headroom
       (86 ps), from the island nearest its buffer.
     - clock report of the leaf that gained the sinks; sign-off ``clocks``
   * - S8
     - The new flops' resets were not stated, and a holding bit reset with
       the capture domain would break the rule that the register keeps the
       value last transferred. Recovery and removal were not budgeted.
     - minor
     - The plan gives each ``RESET_B`` (capture reset, tie-high,
       ``hresetn``) and budgets recovery and removal.
     - sign-off ``slack`` and ``rtl``; bench reset cases of ``triggered``
   * - S9
     - A 650 um single-layer run ending on a small gate can break the
       antenna rules, and a metal change can add no diode.
     - minor
     - Antenna rules on the new wires are met by layer changes.
     - sign-off ``antenna`` on the metal revision
   * - S10
     - The budget table left out hold into the flag across leaves, the load
       muxes, the copy into ``hrdata[4]``, the nets that gain a pin and the
       long wire's transition.
     - minor
     - Rows added.
     - sign-off ``slack`` and ``electrical`` in both modes
   * - S11
     - The flag joined its chain between flops on two different leaves,
       against the plan's own rule.
     - minor
     - The flag and holding bit go between two flops of their own leaf, the
       copy likewise on chain 15.
     - scan shift through all 16 chains on the metal netlist; shift-mode
       hold at ff
   * - S12
     - The specification cleared the flag from the first sweep cycle, while
       the capture side clears it at the end of that cycle, with the
       counts.
     - minor
     - The specification says so, and gives the round that loads in that
       cycle.
     - bench ``triggered`` (restart after a trigger)
   * - S13
     - "Lags by up to one transfer round" gave no bound a testbench can
       check.
     - minor
     - Within two rounds, under 500 ns.
     - bench ``triggered``
   * - S14
     - The specification offered no check that needs no cycle timing.
     - note
     - Once idle, the flag is 1 exactly when the capture's stream holds a
       data or gap record with its trigger bit set.
     - bench ``triggered``
   * - S15
     - The ``cap_rst_n`` case did not say that a round in flight can
       complete during the reset with the value from before it.
     - note
     - Added to the case.
     - bench ``triggered`` (resets in each cycle of a round)
   * - S16
     - The island size (about 140 um2, not 125), the count and the area
       that the 1% to 2% refer to were loose.
     - minor
     - The plan gives the measured count, size and share of the placed
       standard-cell area.
     - the spare revision's own checks
   * - S17
     - "SRAM halo" was not defined, and a wide reading would exclude the
       band where the capture control and register file sit.
     - minor
     - The plan defines the halo that the spares keep from the SRAMs.
     - the spare revision's own checks
   * - S18
     - The used flops keep their ``spare_*`` names, while the crossing list
       and equivalence name RTL registers.
     - minor
     - The crossing entry of the metal revision names the patched
       instances, and the equivalence checks match renamed registers.
     - sign-off ``crossings``, ``equiv`` and ``rtl`` on the metal revision
   * - S19
     - Unused spares have tied clocks and open outputs, which structure
       checks may flag.
     - note
     - Unused spares are told apart by their tied state, not by name, since
       used spares keep theirs.
     - the spare revision's sign-off
   * - S20
     - The plan's floorplan table gives some lane and slice x positions
       that differ from the routed database by up to 21 um.
     - minor
     - open
     - the floorplan check
   * - S21
     - The specification did not say what the spare revision shows at its
       ports.
     - note
     - It behaves as the production revision (ID 0x5343_5501, ``STATUS``
       bit 4 at 0).
     - sign-off ``equiv`` and ``rtl`` of the spare revision against the
       released RTL
   * - S22
     - Setup slack near the islands is thin (+0.008 ns at ss), and tie
       routes nearby change coupling.
     - note
     - Only the tie nets are routed, with every other net held.
     - sign-off ``slack`` on the spare revision

Weaknesses found later
----------------------

These came up while the design was built and tested. They are open, and each
is listed with what covers it so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Severity
     - Status
     - Covered by
   * - W1
     - A burst of large records with the link always ready overflows,
       although the stream may average under one word a vector over a
       longer stretch: a burst of twelve all-literal vectors in a row from
       a fill of the open word under 24 bits (a word boundary included),
       eleven from a fill of 24 to 79 bits or ten from 80 bits or more
       loses vectors when shorter records follow. 24 all-literal and 40
       short records, repeated (94 bits on average), lose 300 of 1,280
       vectors. The SRAMs take one word a cycle, so only the 16-word
       entrance queue absorbs records over one word. The requirement of one
       vector a cycle while records average at most one word is not met for
       such streams.
     - serious
     - open, listed in ``signoff/pending`` as ``throughput_bursts``; the
       interface states the limit. A larger queue costs 128 flops a word,
       only moves the limit, and changes the RTL of every laid-out
       revision; the example needs seven more words, about two points of
       utilization in the fixed outline.
     - ``make burst-all`` (run ``throughput-bursts``), which passes only
       while the miss is listed; bench ``overflow`` (an eight-vector
       literal burst is absorbed)
   * - W2
     - The 12-cycle bound cannot be seen at the ports, so no testbench check
       measures it end to end.
     - minor
     - covered by assertions on the run age, the fixed pipeline and the
       queue, which hold in every bench run. A copy of the qualifier that
       closes runs one slot late fails the ``runs`` run on the run-age
       assertion.
     - RTL assertions in the qualifier and staging
   * - W3
     - The signed-off base has thin margins: setup +0.008 ns at ss, a
       clock-pin slew of 149.1 ps against 150 ps at tt, and a clock skew of
       0.743 ns. A small change ahead of placement moved setup by up to
       0.3 ns between layouts.
     - serious
     - open; recorded in the closure record
     - sign-off on every layout
   * - W4
     - Five nets of the production revision stayed over 1.0 ns (8 pins, worst
       1.141 ns), because they span two crowded spots at SRAM corners where
       an incremental route of the routed base does not close.
     - serious
     - closed by the ECO's fourth round: a buffer half way along each net's
       own route, its old wiring kept but for 2 um round the buffer, and the
       joins routed with every other net held as special wiring but 88
       neighbours, of which the router moved 10. The spots stay the most
       crowded places of the base, so a larger change there would meet the
       same limits.
     - production sign-off ``electrical`` and the router's rule check of
       the spliced layout
   * - W5
     - The ECO's router copy holds each unchanged net as special rectangles
       cut from its wires; the router reports 47 violations of its own among
       those rectangles (spacing and minimum width inside one net) after
       every call, so its own count can't tell whether the joins closed.
     - minor
     - the round is judged instead by the router's rule check of the whole
       spliced layout (no more violations than before the round, FLW-0960)
       and by sign-off's ``drc`` and ``lvs``; none of the 47 names a net
       that was routed
     - ``runs/eco.rst``
   * - W6
     - Buffers that the flow's repairs add on a state input register's net
       join that register's region by the west pins, whatever their loads.
       On the speed grade two such buffers held a path from the open band
       to lane 8's input registers 2.3 mm out of its way, and it missed
       setup at sign-off.
     - minor
     - open in the flow; the speed grade's ECO lays that path's buffers
       straight and out of the region (its detour step), and the base's
       paths through such buffers met timing. A next layout should release
       buffers from the registers' regions after placement.
     - speed grade sign-off ``slack``; ``runs/fast-eco.rst``
   * - W7
     - The speed grade's floorplan arrangement closes for its own netlist
       only. Two netlists with 160 and 480 registers fewer, laid out with
       the same settings, moved the crowding (peak demand 401% and 488%
       against 191%), raised the overflow at global route from 10,919 to
       17,828 and 14,502, and missed setup there by 1.352 and 0.734 ns
       where the signed-off netlist had 0.161 ns to spare.
     - minor
     - open; the signed-off netlist is kept. A later RTL or synthesis change
       of the speed grade needs the arrangement work (soft blockages at the
       crowded junction, regions) again before detailed routing.
     - floorplan check and global route of the utilization attempts;
       ``runs/fast-utilization.rst``
   * - W8
     - Spares added after routing with every other net held find no place
       where the block is busiest. A spare flop carries met1 of its own
       across the cell, the router ran met1 freely over fill cells, and in
       the south channel under the staging block no free run keeps a flop
       clear. The islands nearest the register file and capture control
       stand 186 to 361 um from them, points of the rows lie up to 415 um
       from an island, and the metal change's 40 nets then meet at one
       channel's foot, where they leave 6 router violations.
     - serious
     - open. Spares must be placed with the standard cells, before routing,
       in a production layout of its own; the spare revision as built
       serves changes away from the south channel.
     - spare revision's own checks; ``runs/spare-stage.rst``,
       ``runs/metal-eco.rst``

Changes from closure
--------------------

These changed the design after the RTL freeze, each for a failing or
weak figure of a routed layout. The record ``closure`` in ``runs/`` has the
reports behind them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Case
     - Change
     - Covered by
   * - C1
     - The qualifier's 160 ``last_vector`` load enables waited for the
       160-bit compare and missed setup at sign-off (-0.043 ns).
     - The registers load on every taken vector, because a folded vector
       equals the stored one.
     - synthesized netlist proved equal to the new RTL; bench, coverage and
       mutants unchanged
   * - C2
     - State inputs ran along the 25 um strip beside the west SRAM column to
       registers up to 1.5 mm away.
     - Pins in three groups at the mouths of the west channels, with their
       registers held in regions beside them.
     - floorplan check (pin sides); sign-off port skew
   * - C3
     - No scan port had a buffer of its own, because port buffering runs
       before the chains are stitched.
     - The stitching step buffers every chain head and tail.
     - sign-off ``port_buffers``
   * - C4
     - Small clock leaves gave up to 160 ps at clock pins at tt once routed.
     - Leaves of size 1 or 2 with over 25 fF of routed load are upsized after
       the routed repair.
     - sign-off ``clocks``

