Release 1.1
===========

Release 1.1 adds the 125 MHz speed grade ``dufftown_scu_fast`` to the two
revisions of release 1.0, which stay as they are. Its figures come from the
files of commit 6caa484 (speed grade's layout after its ECO, final DEF
SHA-256 ``69dfb45eba32…``). The commits after it up to the one that carries
this record add the make targets for the layout picture and for
``fast-layout-signoff``, the committed picture, sign-off's recorded
figures (``runs/signoff.csv``), ``signoff/pending`` without the closed
route, records and the README; none of them changes an input of the
netlists or the layouts.

Speed grade
-----------

Sign-off's whole run with ``--record`` on the layout after the ECO (run
``fast-record``, 30 min with eight jobs) gives SIGNOFF PASS, 29 checks
passed, and wrote the speed grade's rows of ``runs/signoff.csv``
(``runs/excerpts/fast-record.txt``):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 272 s
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  lvs          11 of 11 items passed, 1153 s
   figures: ... cell_area_um2=1.0861e+06 wire_length_um=4.9509e+06 power_mw=463.08 period_ns=8
     setup_slack_ns=0.069564 hold_slack_ns=0.063408 ...
   SIGNOFF PASS dufftown_scu_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With those rows committed, a plain whole run (run ``fast-final``, 30 min)
and the release bars (run ``fast-release``, ``signoff run --release``,
31 min), each into its own folder on the same layout, both give SIGNOFF
PASS with 30 checks, ``record`` within 2% of ``runs/signoff.csv``
(``runs/excerpts/fast-final.txt``, ``runs/excerpts/fast-release.txt``):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dufftown_scu_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Timing at 8.0 ns with the production rules: setup +0.070 ns at ss, hold
+0.063 ns at ff (+0.168 ns at tt), no pin over 1.0 ns, port skew 0.208 ns.
Power on the workload 463.1 mW at tt, static IR drop 1.51% (27.1 mV), cell
area 1,086,050 um2, wire 4.95 m, 0 router violations, ``drc`` and ``lvs``
PASS. Mutants: 26 of 30 over all modules and 18 of 20 in control logic
caught, the survivors being the base's four and the speed grade's two that
the unit testbenches catch (``runs/fast-rtl.rst``).

The project's own checks on the same layout all pass (``build/fast/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check (``make fast-xcheck``)
     - RTL and synthesized netlist PASS, 248 words
   * - scan shift (``make fast-scan-shift``, netlist after the ECO)
     - PASS, 16 chains
   * - floorplan check, placed and routed (``make fast-check-floorplan``,
       ``fast-check-routed``)
     - every item passes but the starting utilization, 56.93% against
       55 +- 1, which passes only as listed in ``signoff/pending``
   * - target check (``make fast-check-targets``)
     - clock pins worst 0.280 ns, clock tree cells 0.222 ns, flop outputs
       0.710 ns, none over 1.0 ns; hold buffers 0.55% after routing
   * - ECO checks (``make fast-eco-checks``)
     - 94 cells changed (0.10%, limit 4%), no flop or clock gate changed,
       macros and grid unchanged, hold buffers 0.72%
   * - equivalence of the netlist after the ECO with the RTL (``make
       fast-equiv-routed``)
     - EQUIVALENT, exit 0

Rebuilt from committed files
----------------------------

A clean clone of commit 6caa484 with an empty build folder (run
``clean11``) rebuilt:

- the speed grade with ``make fast-eco``, from synthesis through its ECO:
  its synthesized netlist (``2af599b39d0b…``), its routed DEF before the
  ECO (``1443696244b2…``) and its final DEF (``69dfb45eba32…``) are the
  working tree's byte for byte;
- the base with ``make finish``: final DEF ``7ccba38b0636…``, the layout of
  release 1.0 byte for byte;
- the production revision with ``make eco`` on that base: final DEF
  ``101b03e6bfc6…``, the production layout of release 1.0 byte for byte.

In the same clone, brought to commit 9c3088d (records only since
6caa484), sign-off's whole runs on the rebuilt base and speed grade, side
by side with four jobs each, give SIGNOFF PASS: the base with 29 checks
(``lock`` not applicable where the locked originals are not beside the
checkout, as in release 1.0's clean run; setup +0.008 ns, figures as in
``base-final``) and the speed grade with 29 checks (``lock`` not
applicable; figures as in ``fast-final``). The production revision's run,
started beside them, was killed by the machine's memory limit (three
sign-offs of about 10 GB each) and was not repeated.

One ``make signoff`` from a clean checkout
------------------------------------------

``make signoff`` in a clean clone of commit ea38fc2 with an empty build
folder (run ``clean-ea38fc2``, 2 h 28 min on 15 cores, exit 0) rebuilt and
signed off all three configurations in turn, one whole sign-off at a time
with five jobs (``runs/excerpts/clean-ea38fc2-base.txt``, ``-eco.txt``,
``-fast.txt``):

.. code-block:: text

   SIGNOFF PASS dufftown_scu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dufftown_scu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dufftown_scu_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable where the locked originals are not beside the
checkout; it passes in the working tree for all three. The netlists and
final DEFs are those of the releases byte for byte: base ``7ccba38b0636…``,
production ``101b03e6bfc6…``, speed grade netlist ``2af599b39d0b…`` and
final DEF ``69dfb45eba32…``, and the figures equal those of
``base-final``, ``clean-bc8eb19`` and ``fast-final``. The project's own
checks in the same run all pass: the four-state check on the RTL and the
netlist, the scan shift through 16 chains (18,110 flops on the base,
18,882 on the speed grade's ECO netlist), the floorplan check on the
placed and the routed layout (for the speed grade every item but the
starting utilization, which passes only as listed in ``signoff/pending``),
the target check, the ECOs' checks (21 and 94 cells changed, no flop,
hold buffers 0.55% and 0.72%) and the proofs of both ECO netlists.

The clock report was not yet a step of ``make signoff`` at that commit;
``make clock-report`` on the three layouts of the same clone, with
sign-off's parasitics, gave at ss a ``cap_clk`` mean and skew of
4.740 / 0.743 ns (base), 4.755 / 0.749 ns (production) and 5.164 /
0.660 ns (speed grade), as recorded. ``make signoff`` now ends with these
reports (``make signoff-clock-reports``).

A second ``make signoff`` from a clean clone, of commit 9fd8dc9, whose
``make signoff`` ends with the clock reports (run ``clean-9fd8dc9``, 2 h
13 min on 15 cores, exit 0, ``runs/excerpts/clean-9fd8dc9.txt``), gave the
same: SIGNOFF PASS on all three (29, 30 and 29 checks) with the same
figures, the same three final DEFs byte for byte, every own check passing
(the speed grade's utilization only as listed), and the clock reports'
``cap_clk`` at ss of 4.740 / 0.743 ns, 4.755 / 0.749 ns and 5.164 /
0.660 ns.

``make release`` was not run in either clone; the release bars of the speed
grade are those of run ``fast-release`` on the same final DEF, and those of
the released revisions are release 1.0's (``runs/release-1.0.rst``).

Hand-off
--------

``make handoff-fast`` in the working tree (exit 0) wrote the speed grade's
views to ``build/handoff/fast`` from its layout after the ECO and the
sign-off run ``fast-final``: GDS, LEF, Liberty at ss, tt and ff (each
corner in a session of its own, so that the fast model keeps its own
clock-to-output), netlist, DEF, SPEF for each corner, SDC for both modes,
the sign-off verdict (``signoff.txt``: SIGNOFF PASS, the DEF's SHA-256 as
judged) and the clock report for each corner with each window and SRAM
port. Its insertion delay and skew per domain and corner, and what differs
from the base, are in the integration notes, section Speed grade.

``make handoff`` in the clean clone of run ``clean-ea38fc2``, after its
``make signoff`` (exit 0, 5 min 45 s), wrote the views of all three
configurations from that clone's layouts and sign-off runs. Each file
equals the working tree's: LEF, netlist, Liberty and SDC byte for byte,
the SPEF files but for their ``*DATE`` line, and the GDS files record for
record once the time stamps of the library and of each structure are set
aside (compared by a short script that walks the GDS records).

Findings from release 1.0, before and after
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Base revision (release 1.0)
     - Speed grade (release 1.1)
     - Record
   * - floorplan: global route overflow
     - 11,501
     - 10,919 (aim 1,500 not reached); detailed route 0 violations
     - ``fast-floorplan.rst``
   * - clock tree at ss: mean insertion delay, skew; pin slew at tt
     - 4.74 ns, 0.743 ns, 149.1 ps
     - 5.164 ns, 0.660 ns, 143.2 ps (aims 3.0 ns, 0.35 ns, 135 ps not
       reached)
     - ``fast-clock.rst``
   * - scan outputs: worst setup slack in ``func`` at ss
     - +0.008 ns, chain tails 1.9 mm from their pins
     - +2.096 ns (``scan_out[3]``, sign-off's layout and parasitics of
       ``fast-final``, timed with OpenROAD), both ends of every chain by
       its pins with a port buffer
     - ``fast-floorplan.rst``
   * - simulator
     - ``make sim`` and ``make unit`` in Verilator
     - both in the simulator; Verilator kept for sign-off's model
     - ``tools/README.rst``

Open
----

- ``fast_floorplan_utilization`` in ``signoff/pending``: the speed grade
  starts at 56.93% of the free area in the fixed outline against the
  requirements' 55% (the floorplan check takes 55 +- 1), because its RTL
  adds 772 registers. Three attempts to lower it are recorded in
  ``runs/fast-utilization.rst``: synthesis at a higher effort (56.82%), the
  dictionary reading a window copy (56.10%), and two window copies in place
  of four (55.76%, but setup -0.734 ns and overflow 14,502 at global
  route).
- Aims not reached (``runs/fast-floorplan.rst``, ``runs/fast-clock.rst``):
  global route overflow 10,919 against 1,500, and ``cap_clk`` insertion
  delay 5.164 ns, skew 0.660 ns and clock-pin slew 143.2 ps against 3.0 ns,
  0.35 ns and 135 ps.
- The flow puts repair buffers on a state input register's net into that
  register's region; the speed grade's ECO lays straight the one failing
  path that this bent, and a next layout should release such buffers after
  placement.
