Metal-only change
=================

The metal revision is the spare revision with ``STATUS.TRIGGERED`` and the new
``ID`` made in metal. ``eco/metal/patch.txt`` gives the patch: 16 cells on
nets that the routed netlist already has, the free spare of each kind nearest
to an anchor. ``scripts/metal_patch.py`` moves the pins on DEF text, and the
router joins the 40 changed nets in a copy where every other net is special
wiring (``make metal-eco``). The layout is not finished: every attempt left
shorts between changed nets, and the import step stops on them.

Patch, as picked on the spare revision (attempt 6)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Island
     - Distance to anchor, um
   * - ``slot_trigger`` buffer by its flop
     - ``buf_4``
     - i49
     - 118.6
   * - ``slot_trigger`` repeater half way
     - ``buf_4``
     - i17
     - 4.6
   * - flag logic (kept, flag next state)
     - 2 ``nor2_1``, ``inv_2``, ``a21oi_1``
     - i6
     - 6.8 to 12.0
   * - flag and status holding bit, with the load mux
     - 2 ``sdfrtp_1``, ``mux2_1``
     - i6
     - 7.8 to 19.4
   * - clock branch of the two flops
     - ``buf_4``
     - i6
     - 9.5
   * - fabric copy with its load mux
     - ``sdfrtp_1``, ``mux2_1``
     - i6
     - 10.3 to 21.6
   * - STATUS read select and ``hrdata[4]`` mux
     - ``nand2_1``, ``mux2_1``
     - i12
     - 398.5 to 405.9
   * - ``hrdata[1:0]`` inverted on an ID read
     - 2 ``xor2_1``
     - i12
     - 351.7 to 382.1

Island i6 lies at the foot of the channel between the SRAM columns at x 1766
to 1813 um, 200 um west of the capture control's flops and 300 um west of the
register file, and i12 400 um from the read-data register, because the spare
revision has no island nearer (run record ``spare-stage``). At
that distance no leaf of the capture control can take the two flops' clock
pins within the 150 ps clock-pin limit at tt (a leaf is a ``buf_2`` with four
to seven sinks and about 5 fF to spare), so they take a branch of their own,
a spare ``buf_4`` on the capture control's clock net
``clknet_10_56__f_cap_clk`` (a ``clkbuf_16``). Scan enable and the flag's
reset come from nets beside the island, and the flag and its holding bit
join the chain between two window flops of lane 1 beside it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - New router violations after the splice
   * - 1
     - flag and holding bit on the leaf of ``STATUS.ACTIVE``'s holding bit
       (86 ps at tt), islands of the final spare revision
     - 5 shorts between changed nets in island i6; the flops would also add
       about 270 um of wire to a ``buf_2`` leaf
   * - 2
     - own clock branch (``buf_4``) and island i10; repeater near 1850, 540
     - 10 shorts between ``status_active``, ``vector_taken`` and the
       trigger wire at (1812, 483)
   * - 3
     - repeater in island i17, inside the channel
     - 10 shorts at the same spot (``sweep``, the scan enable net, the
       trigger wire)
   * - 4
     - as 3, with the nets near that spot released to the router
     - 56, on 20 nets: the released nets are long and lost their wiring
   * - 5
     - as 3, with scan enable, reset and chain neighbours taken beside the
       island so that no long tree is rerouted
     - 10 shorts at the same spot (``sweep``, ``vector_taken``, the trigger
       wire)
   * - 6
     - as 5, with every capture-side cell and the copy in island i6 at the
       channel's foot, which the south band reaches
     - 6, in and beside i6, where about 20 new pins meet
   * - 7
     - as 6, with the nets over the patched cells released
     - 14, in the same spot and on the released nets
   * - 8
     - as 6, with the copy in island i10, 35 um up the channel
     - 11, at the channel's foot and again at its mouth

Each attempt's held route stayed at 62 violations over six rounds in the
router's copy, where most are between held shapes and vanish in the splice.
The 13 violations of the spare revision (the supply net at the keep-out's
edge) stay as they are in every attempt.

The spot at (1812, 483) is the top of the channel, where islands i10 and i17
stand. With every other net held, the way into the channel from the capture
control runs over the top, and there a single met1 track is left at the
channel's mouth. Three changed nets (``sweep`` and ``vector_taken`` from the
capture control, and the trigger wire from the qualifier) must pass it, and
the router leaves them shorted. Island i6, at the channel's foot, is reached
along the south band, but the held wiring leaves only a few tracks at
y 67 to 71 um, and about 20 new pins meet there (attempt 6, the committed
patch, the best). The cause is the spare revision's lack of islands in the
south channel: with the patch's cells beside the capture control these nets
would be a few tens of um long. The item is open in ``signoff/pending``
(``metal_eco_route``), and no sign-off of the metal revision's layout was
run.
