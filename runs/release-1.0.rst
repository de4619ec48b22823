Release 1.0
===========

Release 1.0 is the base revision of commit 3a42c6e, signed off, and the
production revision made from it by the ECO of commit 5e80ebf, with one
item open. Both come from one build of the routed base database, and
``make signoff`` rebuilds them in the same order.

Base revision
-------------

The whole sign-off of the layout (run ``base-final``) and the release run
(``signoff run signoff/dufftown_scu.toml --release``, run ``base-release``)
both give SIGNOFF PASS. The release run also compared its figures with
``runs/signoff.csv`` (``record`` 17 of 17 within 2%):

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=405.52 period_ns=9.259 setup_slack_ns=0.00807 hold_slack_ns=0.077627 ...
   SIGNOFF PASS dufftown_scu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks pass on the same layout: the four-state reset
check on the RTL and the routed netlist, the scan shift through all 16
chains (18,110 flops), the floorplan check on the placed and the routed
layout, and the target check (clock tree and flop-driven nets under 1.0 ns,
hold buffers 0.38%). ``make handoff-base`` wrote the views into
``build/handoff/base``.

Production revision
-------------------

The whole sign-off of the ECO's layout (run ``eco-final``) leaves one item
open, listed in ``signoff/pending``: 8 pins over 1.0 ns at ss, worst
1.141 ns, on five nets that span the two crowded spots of the base, where
the ECO's incremental route did not close (record ``eco``). Every other
check passes, among them slack with 60 ps of hold uncertainty, frozen
(ports, clock tree, logic, pins, pin order and outline), equiv, rtl,
gatesim, drc and lvs. The ECO's own checks pass (16 cells changed, 0.02%,
no flop, macros and grid unchanged, hold buffers 0.55%), and the equivalence
checker proves its netlist equal to the RTL. The release run of this
configuration was not made, because ``--release`` allows nothing open.
Its excerpt is ``runs/excerpts/eco-final.txt``.

Recorded figures
----------------

``runs/signoff.csv`` holds the figures of both configurations, recorded by
the runs ``base-final`` and ``eco-final``.
