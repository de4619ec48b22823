First clock tree on the 55% placement
=====================================

The tree was built from the placement of ``route-55`` with the repair's slew
margin at 34% (1.0 ns at the slow corner) and a skew limit of 0.15 ns, then
timing was repaired with the constraints read again.

.. code-block:: text

   [INFO CTS-0010]  Clock net "cap_clk" has 17969 sinks.
   [INFO CTS-0018]     Created 1380 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 18.

The tree's latency was 3.76 to 3.83 ns with 73 ps of skew, and each window's
clock gate was reached 1.55 ns before its last register. Repair ended at
-1.689 ns setup with 171 failing ends, the worst at
``u_ahb_regs.word_count[25]$_DFFE_PN0P_/SCE``.

Cause
-----

All 171 failing ends were ``scan_en`` paths. The flow times ``scan_en`` free,
so that it gets a buffer tree and the shift paths get hold repair, and the
functional budget of half a period then also applies to its 1,600-buffer
tree, and into the fabric domain to the cross-domain bound of 9.259 ns.
Neither signed-off mode times these paths, since both hold ``scan_en``
constant. With ``scan_en`` at 0 the same tree had +0.452 ns of setup slack.

The latency comes from the clock slew limit. The tree aims at 163 ps at the
registers, because sign-off allows 150 ps at the typical corner, and it has
to reach 18,000 sinks spread over 2.5 mm of macro field from a pin on the
west edge. The gated branches are balanced against the rest, so each window
gate sits about 1.55 ns before its registers.

Trees tried
-----------

Each was built on one placement (the last but one of the flow, with the
slew margin in place) and compared by the tree builder's own report and by
the clock pin slew at the typical corner. The last row was built in the flow
on the placement of the first tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Depth
     - Latency (ns)
     - Typical clock slew
   * - Kept (skew 0.15 ns, no rules on the nets)
     - 1,238
     - 15 to 20
     - 4.51 to 4.63
     - 141 ps, none over 150 ps
   * - Aim of 200 ps at the registers
     - 1,242
     - 13 to 17
     - 3.78 to 3.87
     - 167 ps, 9 pins over 150 ps
   * - Aim of 250 ps at the registers
     - 781
     - 9 to 13
     - 3.50 to 3.58
     - not measured
   * - clkbuf_16 at the root
     - 1,266
     - 19 to 22
     - 6.73 to 6.95
     - not measured
   * - Buffers at most 300 um apart
     - 1,696
     - 23 to 26
     - 4.90 to 4.97
     - not measured
   * - Sinks' insertion delay ignored
     - 1,550
     - 14 to 25
     - 3.11 to 5.27
     - not measured

Ignoring the insertion delay put every window about 2 ns after the rest of
the domain and left 6,376 ends failing, so that tree was dropped too. None of
the others beats the kept tree within the slew limit, so the flow keeps it.
The flow now leaves the setup paths of ``scan_en`` out of repair
(``set_false_path -setup`` in the flow only, never in the constraints), and
after that the tree's repair ended at +1.108 ns.

Not done
--------

The window gates stay high in the tree. A gate placed next to its window,
with its branch built from there, is the obvious next step if latency
matters later.
