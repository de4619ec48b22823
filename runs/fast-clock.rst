Speed grade clock trunk
=======================

``flow/fast/clock_trunk.tcl`` builds a fishbone trunk of ``clkinv_16``
cells from the ``cap_clk`` pin, one cell every 600 um. Each window's clock
gate and groups of at most 1,000 other sinks (SRAM clock pins among them)
hang on ribs, and the tree builder runs only below the taps (``-clk_nets``).
``flow/fast/clock_balance.tcl`` adds delay cells ahead of early taps after
the tree and again after global route. Neither script is in the speed
grade's flow yet. They were developed on copies of the base's placement
with the speed grade's constraints, at four threads.

.. list-table::
   :header-rows: 1

   * - Tree, base placement, routed
     - Mean at ss (ns)
     - Skew at ss (ns)
     - Pin slew at tt (ps)
   * - base tree, same measurement
     - 4.576
     - 0.695
     - 173.8
   * - trunk, trial t20
     - 3.794
     - 0.364
     - 134.1

The routed figures come from the flow's own extraction, not sign-off's,
because the trial routes were not clean (t20 left 64 violations). On the
base this extraction read 0.16 ns lower mean and 0.05 ns lower skew than
sign-off. The aims of 3.0 ns and 0.35 ns are not met: the trunk reaches
the far taps in 1.6 to 1.8 ns from the west pin, the gate adds 0.45 ns, and
the scattered windows take 0.9 to 1.5 ns below it. Routed timing at 8.0 ns
with the trunk was WNS -1.457 ns at ss. ``scripts/fast_clock_groups.tcl``
adds per-window, per-SRAM and per-tap figures to ``make clock-report``
through ``CLOCK_REPORT_GROUPS``, and with it unset the base's report is
unchanged at all three corners.

On the signed-off speed grade
-----------------------------

The speed grade was signed off with the base flow's tree options, not with
the trunk. On its layout after the ECO (commit 6caa484), with sign-off's
parasitics (``make clock-report``, and sign-off's own ``clocks`` figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Speed grade
   * - ``cap_clk`` mean insertion delay at ss
     - under 3.0 ns
     - 5.164 ns
   * - ``cap_clk`` skew at ss
     - under 0.35 ns
     - 0.660 ns
   * - clock-pin slew at tt (sign-off's ``clock_slew_ps``)
     - 135 ps, 10% under 150 ps
     - 143.2 ps (``clocks`` PASS)

None of the three aims is met. The trunk would not have met the first on
this floorplan either: on the base's placement it gave 3.79 ns and 0.364 ns
by the flow's extraction, and its routed trials were not clean. Putting it
into the flow means a new route of the speed grade, and every change before
routing reshuffled the routed result (``runs/fast-floorplan.rst``), so it
was left out of the signed-off layout and stays open as an aim.
