The base layout at 8.0 ns
=========================

Before planning the 125 MHz speed grade we timed the signed-off base layout
(commit 3a42c6e, DEF SHA-256 ``7ccba38b0636...``) at the new period, on
sign-off's own copy of the layout and its slow-corner parasitics from the
whole sign-off of run ``clean-bc8eb19``. The constraints were the speed
grade's ``constraints/fast/func.sdc``: 8.0 ns, 0.24 ns setup uncertainty,
60 ps hold uncertainty, 1.0 ns transition and the unchanged port budgets,
with scan ports at half the period. ``scripts/speed_probe.tcl`` lists every
setup endpoint under a slack bound and sorts it by path class from the unit
names of its start and end.

Run ``fast-probe`` (commit of this record), at ss 1.60 V 100 C::

    ODB=build/signoff/dufftown_scu/layout/final.odb \
    SPEF=build/signoff/dufftown_scu/parasitics/ss_100C_1v60.spef \
    SDC=constraints/fast/func.sdc LIMIT_NS=0 SIGNOFF_ROLE=slow \
    openroad -exit scripts/speed_probe.tcl

The same script with the base constraints and a bound of 0.3 ns gives the
base's own figures, worst +0.008 ns on a scan output and +0.017 ns on lane
2's SRAM read into ``stored_word``, which are sign-off's figures for the
layout, so the probe and sign-off agree.

Failing endpoints by class
--------------------------

5,754 endpoints fail at 8.0 ns, with a total negative slack of -1,443 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
     - Worst path
   * - broadcast into the windows
     - 3,796
     - -0.970
     - ``u_qualifier.slot_vector[51]`` to lane 3's ``entry[53][0]``
   * - staging
     - 1,757
     - -1.006
     - ``u_staging.open_fill[0]`` to ``complete_count[4]``
   * - dictionary compare
     - 155
     - -1.106
     - lane 4's ``value_e3[9]`` to ``out_payload[6]``
   * - packer
     - 19
     - -0.637
     - ``data_e4`` to ``pair_offset3_e5[6]``
   * - qualifier
     - 9
     - -0.747
     - ``in_data[137]`` to ``run_count[2]``
   * - ports
     - 7
     - -0.665
     - ``ts_value[47]`` to ``in_timestamp[47]``
   * - scan outputs
     - 5
     - -0.583
     - lane 6's ``entry[57][15]`` to ``scan_out[4]``
   * - SRAM read
     - 5
     - -0.574
     - lane 2's ``dout1[18]`` to ``stored_word[18]``
   * - SRAM address
     - 1
     - -0.229
     - ``u_qualifier.slot_vector[132]`` to lane 8's ``csb1``

No path of the window loop (entry to compare to shift enable to entry)
fails, and none of the lane outputs into the packer does.

Causes
------

The clock tree is the largest single cause. The worst paths launch from
registers clocked 0.5 to 0.75 ns later than their capture registers, at
4.4 to 5.2 ns of insertion delay, and the 5% derate on both sides of a
5 ns tree is worth about 0.5 ns more. The staging path, for example,
launches at 5.211 ns and captures at 4.474 ns::

    5.211 ^ u_staging.open_fill[0]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    12.474 ^ u_staging.complete_count[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    -1.006   slack (VIOLATED)

The broadcast is one register in the qualifier driving 160 comparators in
each of ten windows across the die. Its worst path spends 2.2 ns in the
buffer tree before the compare::

    5.924 ^ u_qualifier.slot_vector[51]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
    6.436 ^ rebuffer5869/Y (sky130_fd_sc_hd__inv_12)
    7.443 ^ load_slew53272/X (sky130_fd_sc_hd__buf_6)
    8.093 v rebuffer5866/Y (sky130_fd_sc_hd__bufinv_8)

The SRAM read lost its margin in wire, not in the macro. Lane 2's
``stored_word`` sat about 1 mm from the read pins, and the 2.4 ns between
``dout1`` and the register is buffering::

    9.806 v g_lane[2].u_lane.u_dictionary.u_sram.u_macro/dout1[18]
    10.892 ^ load_slew53449/X (sky130_fd_sc_hd__buf_8)
    11.733 ^ load_slew33537/X (sky130_fd_sc_hd__buf_4)
    12.276 v g_lane[2].u_lane.u_dictionary.stored_word[18]$_DFF_P_/D

The dictionary compare is logic depth: the probe's set hash, its compare
with the three write-back stages, the 32-bit forwarding mux and the way
compare run in series before the code mux. The scan outputs are chain
tails on the north edge with 3.5 ns of wire to their pins on the south
edge. The timestamp port path carries 2.9 ns of hold delay cells added
where the port register's clock came early against the mean arrival.

What this decides
-----------------

The speed grade's plan takes one fix per class: a lane input register in
each lane, fed from the port registers, for the broadcast and the SRAM
address; a compare with registered set matches for the dictionary; a late
fold select in the qualifier; precomputed fill arithmetic in staging; the
SRAM read kept at half a cycle with ``stored_word`` beside the read pins;
chains that start and end by the scan pins; and a clock tree built from a
pre-placed trunk, which must remove most of the skew and half the
insertion delay. The plan, section Speed grade, gives the budgets.

Not run here: hold and transition at 8.0 ns (the period does not move
them), and the shift mode.
