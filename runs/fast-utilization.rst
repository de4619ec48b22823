Speed grade: starting utilization
=================================

The requirements give a starting utilization of 55%; the project's floorplan
check takes 55 +/- 1 (``make fast-check-floorplan``). The speed grade keeps
the outline that was fixed at the base's RTL freeze (goal ``die_area_um2``),
so its utilization follows from its netlist alone. The signed-off layout
(release 1.1, commit 6caa484's files) starts at:

.. code-block:: text

   MISS utilization at the start 56.93 % (973950 um2 of cells and taps over 1710782 um2), target 55.0 +- 1.0

About 0.93 points, or 15,900 um2 of cells, must go to reach 56.0%. The
cause is the speed grade's netlist: 772 more registers than the base (the
lanes' 800 input copies, 110 in the dictionaries and 22 staging fill
copies, less 160 that lost their reader; run record ``fast-rtl``) and
synthesis at 8.0 ns, which spent about 10,000 um2 more than at 9.259 ns on
the unchanged RTL. After scan, each register is about 26 to 31 um2, and
the registers are about 600,000 um2 of the 973,950.

Three attempts were made, each on a scratch copy (netlist, RTL and layout
folder outside the repository) with the speed grade's flow settings and
scripts of commit ea38fc2 as they are, and judged where the plan judges a
layout: the floorplan check for the utilization, and the flow's setup
slack and overflow at global route for timing. The signed-off layout is
the reference.

Attempt 1: synthesis at a higher effort
---------------------------------------

Synthesis runs at its default effort. Its higher efforts search longer for
cells of the same speed with less area, which needs no change of the RTL
and keeps the frozen RTL as it is. The highest effort gave the same netlist
as the next lower one (synthesis kept the same build of the three that it
compared), so one figure stands for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off netlist
     - Higher effort
   * - cell area after synthesis (um2)
     - 825,999.7
     - 823,347.1
   * - synthesis's own estimate at 8.0 ns
     - met, 0.007 ns spare
     - met, 0.05 ns spare
   * - starting utilization (floorplan check)
     - 56.93%
     - 56.82%

A goal of least area in place of the balanced one gave the same netlist
as the default. The gain, 0.11 points, is an eighth of what is needed.

Attempt 2: the dictionary reads a window copy
---------------------------------------------

Each lane registers its input value five times: once for each 16 window
entries and once for the dictionary. On the signed-off layout, at ss on
sign-off's parasitics (run ``fast-final``'s extraction, read by a scratch
timing session), the paths from the dictionary's copy have 1.091 ns to
spare (worst: lane 6's copy into its SRAM's address), and those from the
window copies 0.253 ns (lane 9's copy of group 1 through the window's
match and shift into ``entry[55][8]``). The dictionary's copy is therefore
the one that can go: the dictionary and ``value_e2`` read the last window
group's copy. That removes 160 registers. With attempt 1's effort:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - Attempt 2
   * - registers
     - 18,886
     - 18,726
   * - cell area after synthesis (um2)
     - 825,999.7
     - 810,761.3
   * - starting utilization
     - 56.93%
     - 56.10% (MISS)
   * - overflow at the first global route
     - 10,919
     - 17,828
   * - setup after the first repair at global route
     - +0.178 ns, 0 endpoints
     - -1.352 ns, 897 endpoints, worst at ``g_lane[4].u_lane.u_window.entry[41][0]``'s set pin
   * - highest demand that the global router reported in the stage
     - 191% at (27.6, 538.2)
     - 401% at (2,470.2, 441.6)

At the default effort the same RTL gave 820,717.1 um2 (synthesis only, not
laid out), so most of this netlist's gain is the synthesis draw, not the
160 registers. It still misses the utilization, and its placement moved
the crowding to the south-east staging corner.

Attempt 3: two window copies of 32 entries
------------------------------------------

Attempt 2 and, in addition, one copy for each 32 window entries in place of
each 16, so that each lane registers its value twice: 480 registers fewer
than the signed-off netlist. This halves the copies that the run record
``fast-rtl`` added for the broadcast, whose window paths had 0.253 ns to
spare, so it was expected to cost timing there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - Attempt 3
   * - registers
     - 18,886
     - 18,406
   * - cell area after synthesis (um2)
     - 825,999.7
     - 807,102.8
   * - starting utilization
     - 56.93%
     - 55.76% (passes)
   * - overflow at the first global route
     - 10,919
     - 14,502
   * - setup after the first repair at global route
     - +0.178 ns, 0 endpoints
     - -0.496 ns, 393 endpoints, worst at ``g_lane[9].u_lane.lane_value_q_window[0][4]``
   * - setup after the stage's long-net buffering and second repair
     - +0.161 ns, 0 endpoints
     - -0.734 ns, 216 endpoints, worst at ``u_packer.pair_offset4_e5[6]``
   * - highest demand that the global router reported in the stage
     - 191% at (27.6, 538.2)
     - 488% at (1,007.4, 1,007.4), the junction of the middle west channel

Attempt 3 reaches the utilization, but at global route it misses setup by
0.734 ns on 216 endpoints, where the signed-off layout had 0.161 ns to
spare, and the crowding at the junction that the fourth arrangement kept
free (run record ``fast-floorplan``) came back at 2.5 times the signed-off
peak. At default effort its RTL gave 816,078.9 um2 (synthesis only).

Conclusion
----------

Of the three, only attempt 3 reaches 56.0%, and it loses the timing and
the routability for which the speed grade's copies and arrangement were
made. Attempts 2 and 3 also show that any change of the netlist moves the
placement of this arrangement and its crowding, so a new netlist would
need the arrangement work of ``fast-floorplan`` again before detailed
routing. The signed-off layout is kept. ``signoff/pending`` lists
``fast_floorplan_utilization`` with its figure, 56.93%, and this cause: the
fixed outline and a netlist that needs its input copies at 8.0 ns.

Not run: detailed routing, extraction and sign-off of attempts 2 and 3
(the plan judges layouts at global route, and both missed there), and the
function checks on their RTL. No file of the repository was changed for
these attempts.
