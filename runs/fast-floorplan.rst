Speed grade floorplan
=====================

The speed grade's floorplan was to give every lane one region at its
dictionary's read edge, facing the path from the state pins, with the
packer and marker between the lanes and staging and the link at the east
pins, and to bring global route overflow under 1,500 (the base's was
11,501). Each trial below was judged at global route, with the speed
grade's netlist unless it says otherwise. Only the second, third and
fourth arrangements reached detailed routing, and only the fourth routed
clean.

First arrangement: a region for every lane
------------------------------------------

Ten lanes with regions on their read edges do not fit beside a two-by-two
staging block in the fixed outline. A column of two staging SRAMs and two
dictionaries needs 1,928.1 um plus at least 17.9 um lost to the 6.9 um grid
steps of the SRAM tops, more than the 1,936.6 um of core height. Four
staging SRAMs in one column need 1,966 um. A two-by-two block (1,391.2 um
wide) leaves room for two west columns and one row of two dictionaries
above it, since three side by side need 1,489.3 um of the 1,457.5 um left.
The arrangement that fits (commit e0d2077, ``flow/fast/macros.tcl``):

.. list-table::
   :header-rows: 1

   * - Column (x, um)
     - Macros
     - Lane regions
   * - 25.3 to 505.1
     - lanes 0 to 2, R0, tops at 463.1, 1,091.0 and 1,718.9
     - bands of 223 to 230 um above each SRAM
   * - 550.2 to 1,030.0
     - lanes 3 to 6, R0, channels of 71.7 um
     - each channel and a 127 um strip of the open field
   * - 1,283.9 to 1,763.7
     - lanes 7 to 9, R0, on staging slice 0
     - as the second column
   * - 1,808.8 to 2,491.9
     - staging slices 1 to 3, R0, MX, MX; link channel of 114.8 um at
       the link pins
     -

Every channel is at least 60 um and every side gap at least 25 um. Each
lane's region holds its cells at 75 to 85% density (0.079 to 0.090 mm2 for
about 67,500 um2 of cells), and each lane's 32 ``stored_word`` registers
have eight small regions of their own over their ``dout1`` pins. Gates
without a module name join the unit that holds at least 70% of their
neighbours (``flow/fast/regions.tcl``), lane cells that the placer leaves
outside their region are moved in before repair (``lane_cells.tcl``), and
repair buffers standing outside a region leave its group. The scan chains
run north and back south through a stripe each, so both ends lie 14 to 169
um from their pins (the fabric chain's 93 and 332 um), against tails 1.9 mm
away in the base.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist
     - Change
     - Overflow
     - Placed WNS / TNS (ns)
   * - t1
     - base as stand-in
     - inclusive regions, plain majority vote
     -
     - -5.229 / -4,201
   * - t2
     - base
     - cells standing in regions join lanes, 70% vote
     -
     - -3.682 / -10.3
   * - t4
     - base
     - exclusive regions
     -
     - -3.614 / -5.2
   * - t5
     - base
     - narrow gaps blocked
     - 87,463
     - -0.227 / -5.5
   * - t6
     - base
     - slices turned to write into one shared channel
     - 102,879
     - -0.576 / -0.6
   * - t8
     - base
     - strips to the core edge blocked, repair buffers released
     - 103,159
     - -0.306 / -10.2
   * - control
     - base
     - t8 without lane regions
     - 65,211
     -
   * - t10
     - base
     - core-edge blocks removed
     - 87,105
     - +0.151 / 0
   * - t12
     - speed grade
     - t10's settings
     - 85,607
     - +0.474 / 0, read registers up to 220 um from their pins
   * - t13
     - speed grade
     - read-register regions
     - 131,720
     - -0.199 / -0.26
   * - final
     - speed grade
     - fabric chain pins moved
     - 90,928
     - +0.181 / 0

The overflow comes from where the macros must stand. Three staging SRAMs
in the east column split the staging logic over four channels joined by a
45 um gap and a 25 um strip, staging alone had 1.80 million um of placed
wire (0.73 million in the base), and about 60% of the overflow lay within
200 um of that gap, up to 995% of capacity at (1,739, 1,477). The regions
cost routing as well: the same macros without lane regions gave 65,211.
The final run's overflow by layer was met1 20,138, met2 30,148, met3
16,237 and met4 24,405. The floorplan check passes every item on this
layout but the starting utilization, 56.9% against 55 +/- 1, which is the
speed grade's larger netlist and not the floorplan.

The outline cannot give ten lanes regions on their read pins and keep
staging compact at the same time, so this arrangement was not taken
further.

Second arrangement: the base's macros
-------------------------------------

The base's macros, pins and grid route with 11,501 tracks of overflow, so
the second arrangement keeps them and changes only what the speed grade
needs: the chains run north and back south through a stripe each, with
both ends by their pins (``flow/fast/pins.tcl`` and ``scan_stitch.tcl``
from the first arrangement), and each state input register's region keeps
more room (``PORT_REGISTER_DENSITY`` 0.3 for the base's 0.5, and at least
30 um wide). That last change was forced: with the speed grade's netlist the
pins of the lowest mouth split into runs of 30 and 2 registers, and the
base's sizing gave the two an 8.8 um region that detailed placement could
not fill (DPL-0036).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Setup after the tree (flow, ns)
     - Hold after the tree (ns)
   * - try2
     - base scripts alone (the base's chains)
     - 19,569
     - +0.645
     - met
   * - try3 (second arrangement)
     - chains by stripe, pins under them
     - 13,618
     - +0.578
     - +0.061

The tree was still the base's: 3.71 to 3.79 ns of latency by the tree
builder's estimate at ss. Detailed routing of the second arrangement did
not converge. It stopped after three starts without progress with 1,362
violations (799 shorts, 557 spacing, mostly on met3), and extraction then
refused the layout (RCX-0577). 968 of the violations lay within 200 um of
(1,050, 1,000), where the middle channel of the west columns opens into the
gap east of them, 259 of them on lane 3's window nets, and 243 lay at the
middle mouth of the state pins on the west edge. Global routing had named
the same place, 477% of capacity at (1,007, 1,007), in both trials.

Third arrangement: the junction held to 40%
-------------------------------------------

The third arrangement (run ``fast-attempt3``, the committed ``flow/fast``
settings, built by ``make fast-route-check``) adds a partial blockage at
40% density over the gap east of the west columns, from the core's bottom
to its top, for the global placer. A blockage that is both soft and partial
is written to DEF in a form that the DEF reader rejects (ODB-0421 in the
picture step), so it is removed after global placement, where nothing later
reads it. At global route with the blockage kept to the end (try4) the
overflow was 12,655.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second arrangement (try3)
     - Third arrangement
   * - global route overflow
     - 13,618
     - 12,746
   * - setup after the tree, flow's estimate at ss
     - +0.578 ns
     - +0.474 ns
   * - hold after the tree
     - +0.061 ns
     - +0.070 ns
   * - violations left by the detailed router
     - 1,362
     - 207
   * - route time on eight threads
     - 18 min (rested after three starts)
     - 57 min (20 iterations)

The router still did not close. Its 207 violations (156 shorts, 50
spacing, one minimum hole) all lie within 200 um of (1,050, 1,000), the
same junction, and the route stage stopped on unrouted nets, so the speed
grade has no final layout, extraction or sign-off yet. ``signoff/pending``
lists the route as ``fast_route_violations`` and the starting utilization
(56.93% in the fixed outline) as ``fast_floorplan_utilization``.
``signoff run --early`` on the placement passes (lock, placement,
exceptions, constrained, sdc), and so does the floorplan check apart from
the utilization.

Not run on the first three arrangements: the clock trunk (its script was
being built on a copy of the base's placement and is not in the flow yet),
detailed routing of the first arrangement, and sign-off's timing on
extracted parasitics.

Fourth arrangement: the junction's mouth kept free of cells
-----------------------------------------------------------

The third arrangement's router named its cause at each cluster of left
violations: "more nets than tracks" at (1,034.6 to 1,047.0, 992.8 to
1,006.7) and (1,075.1 to 1,083.6, 1,002.0 to 1,018.3), the two corners of
the 46.5 um gap where the west columns' middle channel (932.3 to 1,004.0)
turns north past staging slice 2 (top at 1,015.1) into the open band. The
global routes of 227 nets crossed the gap's mouth between lane 5's SRAM and
slice 2. Lane 3's window, whose read edge faces that channel, stood on both
sides of the turn: of its flops, 89 lay in the channel's east end and 990 in
the band within 600 um of the gap, so the window's own shift and broadcast
nets ran through the mouth along with the lanes' outputs and the state
inputs. The fourth arrangement keeps cells out of two boxes for the global
placer (soft blockages, since the tap cells stand in every row before them):
the channel's east end with the gap beside it, (940, 932.3) to (1,083.3,
1,015.1), and the band's corner by the gap, (1,036.84, 1,004) to (1,160,
1,090) (``JUNCTION_MOUTH`` in ``flow/fast/config.mk``, used by
``flow/fast/junction.tcl``). Everything else is the third arrangement's.

Three trials were judged at global route, with the overflow summed in
100 um bins from the flow's congestion report (``junction`` is the six bins
from (900, 900) to (1,200, 1,100)):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Junction
     - Setup after global route repair (flow, ns)
   * - third arrangement
     - none
     - 12,746
     - 647
     - -0.364
   * - t4a (taken)
     - the mouth free of cells
     - 10,919
     - 103
     - +0.178
   * - t4c
     - the spare width of the three column gaps shared 0.5 : 1.5 : 1,
       so that the junction's gap is 56.7 um
     - 14,911
     - 377
     -
   * - t4ac
     - both
     - 10,484
     - 285
     -

The setup figures of t4c and t4ac were not read before their folders were
removed to free disk space. t4c moved the hot spots into the west columns' gap and the north channel,
and t4ac into the gap between lane 3 and slice 2 (235 at (1,000, 800)), so
only the mouth was taken. The run at eight threads gave the same figures as
t4a at five.

Routed, with the same flow otherwise (run ``fast-attempt4a``, commit
7e98812): 0 router violations, in 4 min 33 s of detailed routing and
repair, against 57 min and 207 violations for the third arrangement.
Sign-off's slack and electrical checks (``--only slack,electrical``) then
failed: setup -0.979 ns at ss (83 endpoints, -23.92 ns in all), hold
+0.092 ns, and 168 pins over the 1.0 ns transition limit at ss (worst
3.154 ns). The repair after detailed routing had undone each of its
rounds, since re-routing its buffers cost more slack than they gained.

The cause was in the nets, not the route. 45 nets over the limit had 1.4
to 3.4 mm of wire each, mostly from buffers that the timing repairs of the
tree and global route stages had left far from their loads: one buffer by
the west pins at (116, 1,887) drove lane 8's input registers at (2,307 to
2,411, 1,452 to 1,474) from a driver at (1,417, 1,466), and the worst setup
path ran through it. The global route stage repairs design rules before its
timing repair and not after it, so nothing bounded these nets until the
routed repair. The speed grade now runs ``flow/fast/post_global_route.tcl``
after the stage: nets over 1,000 um get buffers along their way, then setup
and hold are repaired again, then the antenna repair as before. A setup
margin of 0.2 ns for the repairs after the tree and at global route was
tried as well (``fast-attempt4b``) and stopped at global route: it changed
the tree's repair, the overflow rose to 14,418 and setup ended at -1.298
ns, so it was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - fast-attempt4a
     - fast-attempt4c (long nets buffered, commit 7a51132)
   * - global route overflow
     - 10,919
     - 10,919 before the new repair
   * - buffers added for long nets and limits at global route
     -
     - 353 on 246 nets (60 long wires)
   * - setup after the routed repair, flow's extraction
     - -0.411 (rounds undone)
     - +0.117 (two rounds kept)
   * - sign-off setup at ss
     - -0.979 ns, 83 endpoints
     - -0.014 ns, 1 endpoint
   * - sign-off hold at ff
     - +0.092 ns
     - +0.067 ns
   * - pins over 1.0 ns transition at ss (sign-off)
     - 168, worst 3.154 ns
     - 12, worst 1.256 ns

The last misses of ``fast-attempt4c`` came from the difference between the
two extractions and from one buffer that still stood off its net. On the
same layout and constraints, the flow's extraction gave 0.822 to 0.972 ns
on the six worst pins where sign-off's gave 1.052 to 1.256 ns (up to 30%
more), and setup +0.103 ns where sign-off's gave -0.015 ns. The one
failing path still ran out to the buffer at (116, 1,887) and back. Three
runs tried to take this up in the flow, each with the routed repair aiming
at 0.75 ns and a setup margin of 0.2 ns (``ROUTED_MAX_TRANSITION``,
``ROUTED_SETUP_MARGIN``), and with a step at global route that moves every
buffer or inverter standing over a distance off the box of its driver and
loads to the box's middle. None was kept:

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Buffers moved
     - Result
   * - fast-attempt4d (c875421)
     - 53, over 200 um, among them buffers of the capture reset's tree
     - the reset's recovery missed by 1.049 ns at 444 window registers at
       global route; stopped there
   * - fast-attempt4e
     - 7, over 500 um
     - routed setup -1.245 ns by the flow's extraction, every round of the
       routed repair undone; stopped before sign-off
   * - fast-attempt4f
     - none
     - sign-off: setup -0.108 ns (2 endpoints), 33 pins over 1.0 ns at ss
       (worst 4.834 ns on staging slice 2's ``csb0``)

Each change reshuffled the routed result more than it mended: the routed
setup before repair ranged from -1.245 to -1.921 ns over these runs, and
the flow's repair on its own extraction does not converge to sign-off's.
The flow was therefore set back to ``fast-attempt4c``'s settings (commit
a113c29), whose layout is the speed grade's routed database, and its last
misses are mended by the production ECO's stage on that database, which
works in rounds on sign-off's own extraction and timer (``make fast-eco``,
``runs/fast-eco.rst``).
