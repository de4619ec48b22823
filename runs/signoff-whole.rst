Whole sign-off on the routed layout
===================================

The sign-off command was run whole, in both modes at all three corners, on
three routed layouts: ``whole1`` on the first pass of ``layout-55``,
``whole2`` on its final run (the layout of commit 5854909, rebuilt from an
empty build folder) and ``whole4`` on the same layout with the keep-out
cleared of fill and the fill streamed into the GDS (commit 66344da), with
``--record``. Each took about 25 minutes with five or six cores. The lines
of ``whole2`` and ``whole4`` are in ``excerpts/``.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 298 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   FAIL  slack        47 of 48 items passed, 305 s
           fail setup/func/ss_100C_1v60: -0.043149 ns (at least 0), u_qualifier.last_vector[114]$_DFFE_PP_/Q
           to u_qualifier.last_vector[108]$_DFFE_PP_/DE; 28 of 40038 endpoints miss, by 0.6966 ns in all
   FAIL  drc          2 of 3 items passed, 1398 s
           fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, ...
   SIGNOFF FAIL dufftown_scu (not signed off): 25 passed; failed: drc, lvs, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whole1``
     - ``whole2``
   * - Checks passed
     - 25
     - 25 (``whole4``: 27, with drc and lvs)
   * - Setup WNS, func, ss (ns)
     - -0.106 (40 endpoints)
     - -0.043 (28 endpoints)
   * - Hold WNS, ff (ns)
     - +0.103
     - +0.103
   * - Pins over the 1.5 ns slew limit, ss
     - 9
     - 0
   * - Router violations, opens, shorts
     - 0
     - 0
   * - Static IR drop
     - passed
     - 1.26% (22.7 mV)
   * - Power on the workload
     - 406.4 mW
     - 406.8 mW
   * - Clock skew, latency (ns)
     -
     - 0.576, 5.20
   * - Standard-cell area (um2)
     - 1,023,700
     - 1,026,297

Cause and next step
-------------------

The flow's own timing gave +0.312 ns where sign-off gives -0.043 ns. Sign-off
extracts with the kit's RC rules at the slow corner, and the flow's
post-route repair extracted with the platform's rules, which put less
capacitance on the wires. The worst paths are the qualifier's 160-bit
compare with the last coded vector, which then enables the 160 flops that
hold it. The next layout run extracts with the same rules as sign-off.

``scan_in[15]`` reaches the first flop of the fabric chain directly, because
the stitching script reused a port net that had no buffer. The fill is in the
database but not in the GDS, because the stream does not write it, and some
fill lay inside the keep-out. All three are listed in ``signoff/pending``
until a run clears them. The DRC deck itself found no marker, and equiv,
rtl, gatesim, crossings, clocks, routing, grid, antenna, power and ir passed.
Two mutants that change only a pad's slot and a short wait after the pad,
and two deep counter bits that need over 16 million vectors, survive, as
``tb/README.rst`` explains.

Run ``whole4``
--------------

With the fill in the GDS and none in the keep-out, ``drc`` (the kit's deck,
no marker) and ``lvs`` (11 of 11 items) pass. Everything else is as in
``whole2``: 27 checks pass, and the setup miss and the missing port buffer
on ``scan_in[15]`` stay open in ``signoff/pending``. The run wrote
``runs/signoff.csv``, the figures that the ``record`` check holds later runs
to.

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 395 s
   OPEN  slack        47 of 48 items passed, 446 s
   PASS  lvs          11 of 11 items passed, 866 s
   SIGNOFF FAIL dufftown_scu (not signed off): 27 passed; failed: record; open: slack, electrical
