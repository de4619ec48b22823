Parasitics and slack, flow against sign-off
===========================================

On one routed layout of the base revision the flow's final report gave a
setup WNS of +0.312 ns at ss_100C_1v60, and sign-off gave -0.043 ns. Every
repair in the flow was therefore aiming at the wrong numbers. We compared
the two extractions of that same layout net by net and path by path, found
what differs, and tried each suspect alone on the routed database in the
router.

All timing below is setup at ss_100C_1v60 in functional mode, with
sign-off's own constraints (its ``effective.sdc``), on-chip variation and
the same netlist. "OpenSTA" means the timer of the ``openroad`` that
sign-off runs, fed with one SPEF file at a time.

Same layout, same constraints
-----------------------------

The DEF that sign-off extracted and the flow's final DEF are identical apart
from their header comments, so both sides see the same cells and wires.

The flow's final SDC and sign-off's constraints differ in two ways only.
The ports' budgets are referred to a different register clock pin (each
side picks the register nearest the mean arrival), and the flow cuts setup
paths from ``scan_en`` with a false path where sign-off sets it to 0. No
register-to-register path changes. With sign-off's constraints, the router
and OpenSTA both read +0.312 ns at the flow's worst endpoint
(``g_lane[6].u_lane.out_payload[6]``), so the gap is not in the
constraints. Their WNS is then +0.256 ns, at a scan data pin
(``g_lane[1].u_lane.u_window.entry[6][6]``, pin SCD) that the flow's own
false path leaves out, and that figure is used for the flow below.

The timer is not the cause either. OpenSTA on the flow's SPEF and the
router on its own extraction agree to 3 ps on sign-off's worst path (+0.446
and +0.443 ns), stage by stage. OpenSTA on sign-off's SPEF gives -0.0431
ns, exactly sign-off's figure. The whole gap is in the parasitics.

Correlation
-----------

Sign-off's ten worst endpoints all start at ``u_qualifier.last_vector[114]``
and run through the same chain of inverters with four nets of 1.5 to 2.3 mm
on met3 and met4. Each path was timed pin for pin (``report_checks -from
-through -to``) on each SPEF. In the table, "flow" is the flow's own
extraction, "rules and cuts" is the router's extraction with sign-off's
rules file and cut resistances, and "correlated" is the same with the
corrected rules file described under Fix.

.. list-table:: Slack (ns) of sign-off's ten worst paths
   :header-rows: 1

   * - Endpoint (``u_qualifier.``)
     - Sign-off
     - Flow
     - Rules and cuts
     - Correlated
   * - ``last_vector[108]``
     - -0.043
     - 0.446
     - 0.155
     - 0.007
   * - ``last_vector[105]``
     - -0.043
     - 0.446
     - 0.155
     - 0.007
   * - ``last_vector[102]``
     - -0.041
     - 0.448
     - 0.157
     - 0.009
   * - ``last_vector[104]``
     - -0.041
     - 0.448
     - 0.157
     - 0.009
   * - ``last_vector[103]``
     - -0.041
     - 0.448
     - 0.157
     - 0.009
   * - ``last_vector[107]``
     - -0.041
     - 0.448
     - 0.157
     - 0.009
   * - ``last_vector[100]``
     - -0.032
     - 0.451
     - 0.167
     - 0.020
   * - ``last_vector[99]``
     - -0.032
     - 0.451
     - 0.167
     - 0.020
   * - ``last_vector[101]``
     - -0.032
     - 0.451
     - 0.167
     - 0.020
   * - ``last_vector[96]``
     - -0.030
     - 0.452
     - 0.168
     - 0.020

The nets below are the twenty largest of the 47 distinct nets on sign-off's
60 worst paths (those paths share most of their nets, so 60 endpoints give
47 nets, not 50). R is the sum of the net's resistors, C its total
capacitance with couplings, and the stage delay is the driving cell's delay
plus the wire delay to the path's load, on the worst path, from OpenSTA.

.. list-table:: Worst-path nets, flow against sign-off
   :header-rows: 1

   * - Net
     - Route (um, met1/2/3/4), vias 1/2/3
     - R flow (ohm)
     - R sign-off (ohm)
     - C flow (fF)
     - C sign-off (fF)
     - Stage flow (ns)
     - Stage sign-off (ns)
   * - ``net14105``
     - 37/2/969/1109, 6/6/96
     - 485
     - 955
     - 530
     - 519
     - 0.370
     - 0.431
   * - ``net24822``
     - 114/169/886/480, 8/16/34
     - 685
     - 1024
     - 374
     - 392
     - 0.333
     - 0.400
   * - ``net24972``
     - 285/17/704/581, 20/16/62
     - 774
     - 1221
     - 375
     - 364
     - 0.328
     - 0.387
   * - ``net16268``
     - 12/23/745/219, 5/9/51
     - 300
     - 548
     - 238
     - 239
     - 0.228
     - 0.243
   * - ``net21259``
     - 231/77/370/88, 28/16/24
     - 648
     - 917
     - 195
     - 188
     - 0.279
     - 0.294
   * - ``net12282``
     - 160/323/127/146, 25/37/17
     - 911
     - 1230
     - 169
     - 167
     - 0.239
     - 0.247
   * - ``net7506``
     - 57/28/336/387, 6/8/20
     - 300
     - 459
     - 148
     - 163
     - 0.265
     - 0.299
   * - ``net7588``
     - 188/43/307/147, 24/18/24
     - 561
     - 798
     - 173
     - 163
     - 0.339
     - 0.362
   * - ``_034617_``
     - 9/3/387/33, 2/2/8
     - 120
     - 180
     - 105
     - 110
     - 0.320
     - 0.331
   * - ``net13995``
     - 5/0/7/220, 2/2/4
     - 79
     - 110
     - 67
     - 64
     - 0.168
     - 0.164
   * - ``net24821``
     - 25/63/12/139, 12/2/6
     - 211
     - 288
     - 62
     - 59
     - 0.183
     - 0.182
   * - ``net13996``
     - 3/16/115/93, 2/4/8
     - 101
     - 151
     - 64
     - 59
     - 0.249
     - 0.242
   * - ``net25336``
     - 2/44/3/0, 2/2/0
     - 90
     - 112
     - 9.2
     - 9.8
     - 0.302
     - 0.308
   * - ``net24973``
     - 0/2/29/0, 2/2/0
     - 41
     - 45
     - 9.8
     - 9.0
     - 0.118
     - 0.117
   * - ``net25341``
     - 5/15/14/0, 8/2/0
     - 132
     - 148
     - 7.0
     - 5.9
     - 0.121
     - 0.131
   * - ``net14450``
     - 4/15/0/0, 3/0/0
     - 64
     - 75
     - 3.7
     - 3.4
     - 0.239
     - 0.284
   * - ``net23240``
     - 14/4/0/0, 2/0/0
     - 57
     - 67
     - 3.8
     - 2.9
     - 0.113
     - 0.109
   * - ``net14104``
     - 0/13/0/0, 2/0/0
     - 44
     - 50
     - 2.8
     - 2.7
     - 0.154
     - 0.154
   * - ``_010470_``
     - 12/2/0/0, 2/0/0
     - 44
     - 51
     - 3.1
     - 2.5
     - 0.308
     - 0.304
   * - ``net16556``
     - 4/10/0/0, 2/0/0
     - 44
     - 51
     - 2.6
     - 2.4
     - 0.236
     - 0.233

Over the 47 nets the flow's capacitance is within 1.3% of sign-off's, but
its resistance is 30% lower (9.6 against 13.7 kohm in all). Over the whole
design the flow has 5% more capacitance and 18% less resistance. On the
two longest nets the Elmore delay to the path's load is 152 and 139 ps in
the flow against 258 and 263 ps at sign-off. The stages of these two nets
are 0.13 ns slower at sign-off, and the slower edges they leave cost
another 0.12 ns in the next two cells, half of the 0.49 ns on the worst
path.

Cause
-----

To read resistance per layer and per cut, we fitted each extraction's net
totals over 4,000 random nets against the routed length per layer and the
via counts taken from the DEF.

.. list-table:: Fitted resistance and capacitance per layer
   :header-rows: 1

   * - Extraction
     - met1, met2 (ohm/um)
     - met3, met4 (ohm/um)
     - mcon, via, via2, via3 (ohm each)
     - met1, met2, met3, met4 (fF/um)
   * - Sign-off
     - 1.68, 1.67
     - 0.229, 0.231
     - 9.4, 4.8, 3.7, 3.6
     - 0.196, 0.194, 0.234, 0.258
   * - Flow
     - 1.17, 1.22
     - 0.169, 0.168
     - 8.8, 4.8, 3.1, 0.29
     - 0.222, 0.184, 0.234, 0.276
   * - Rules and cuts
     - 1.60, 1.65
     - 0.237, 0.234
     - 8.5, 5.2, 3.0, 3.2
     - 0.224, 0.203, 0.229, 0.250

Most of the gap comes from two settings that the flow takes from the
platform.

* The rules file. ``RCX_RULES`` is the platform's ``rcx_patterns.rules``,
  whose resistances are the kit's nominal ones (met3 0.166 ohm/um at
  minimum width), while sign-off extracts the slow corner with
  ``rules.openrcx.sky130A.max.calibre`` (met3 0.232 ohm/um). Every layer
  is about 28% less resistive in the flow.
* The cut resistances. The flow has no cut resistance in the technology
  LEF, so the extractor takes what the platform's ``setRC.tcl`` sets with
  ``set_layer_rc -via``. That script gives via3 0.377 ohm and via4 0.0058
  ohm. Sign-off uses 3.41 and 0.38 ohm. A long met3/met4 wire crosses many
  via3 cuts (96 on ``net14105``), so it loses about 290 ohm of its 955.

Each setting alone, and both together, were tried in the router on
``6_final.odb`` (``extract_parasitics``, then the same reports):

.. list-table:: One change at a time, router's own timing
   :header-rows: 1

   * - Setting
     - WNS (ns)
     - Sign-off's worst path (ns)
   * - As in the flow
     - 0.256
     - 0.443
   * - Sign-off's rules file
     - 0.205
     - 0.322
   * - Sign-off's cut resistances
     - 0.204
     - 0.285
   * - Both
     - 0.155
     - 0.155
   * - Both, block obstructions taken as grounded metal
     - 0.146
     - 0.146
   * - Both, two older versions of the extractor's engine
     - 0.155 to 0.190
     - 0.155 to 0.190
   * - Both, coupling reach of 10 tracks
     - 0.155
     - 0.155
   * - Both, extracted from the DEF instead of the database
     - 0.155
     - 0.155
   * - Both, late capacitance raised 15% for the timer
     - -0.712
     - -0.653
   * - Both, corrected rules file (see Fix)
     - 0.007
     - 0.007

With both settings the flow still reads 0.20 ns more slack than sign-off.
This matches the earlier trial that gave the routed repair sign-off's rules
and cut resistances. The rest of the gap comes from the extractor itself.
Given the same rules and cuts, the router's extractor finds 11% less
coupling, 9% more ground capacitance and 4% less resistance on the 47
nets than OpenROAD's extractor. It misses most on bundles of long parallel
met3/met4 wires over the SRAM columns (``net14105`` and ``net24822`` run
side by side and couple 16 fF to each other), where it gives 6 to 10% less
total capacitance and 5 to 11% less resistance. On the worst path this
leaves the data 0.18 ns early (0.150 ns in wires, 0.032 ns in cells), while
the launch and capture clocks move 0.130 and 0.112 ns and nearly cancel.
None of the extractor's own options that we tried closes this part (last
rows of the table).

Fix
---

The flow's extraction and repair at the slow corner should use sign-off's
rules file and cut resistances. The remaining error of the router's
extractor is corrected in its rules file.

* Rules file. Set ``RCX_RULES`` to the kit's
  ``rules.openrcx.sky130A.max.calibre``. The router needs a corrected copy
  of that file instead, in which every coupling entry is scaled by 1.12,
  every ground (fringe) entry by 0.915 and every resistance by 1.04. These
  factors are the ratios of sign-off's to the router's totals over the 47
  nets with the kit's file. They correct one extractor, so the copy
  belongs with the router's settings, and OpenROAD's own extractor keeps
  the kit's file.
* Cut resistances, set after the platform's ``setRC.tcl`` wherever the
  flow extracts (the routed repair and the final report). Nothing in the
  flow sets them afterwards today, because ``setRC.tcl`` is sourced from
  the platform folder at every stage::

     foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
       [[ord::get_db_tech] findLayer $layer] setResistance $ohms
     }

* Estimates before routing. For the same corner, ``set_layer_rc`` would
  take the fitted sign-off values in the flow's units (kohm/um, pF/um)::

     set_layer_rc -layer met1 -resistance 1.68e-03 -capacitance 1.96e-04
     set_layer_rc -layer met2 -resistance 1.67e-03 -capacitance 1.94e-04
     set_layer_rc -layer met3 -resistance 2.29e-04 -capacitance 2.34e-04
     set_layer_rc -layer met4 -resistance 2.31e-04 -capacitance 2.58e-04
     set_layer_rc -via mcon -resistance 9.3e-03
     set_layer_rc -via via -resistance 4.5e-03
     set_layer_rc -via via2 -resistance 3.41e-03
     set_layer_rc -via via3 -resistance 3.41e-03
     set_layer_rc -via via4 -resistance 0.38e-03

Before and after
----------------

On the same layout, with sign-off's constraints. The router's timer gives
the net into ``antbuf31470/A`` no slew, because no timed path crosses it
(its driver ``max_cap27342`` has no arrival). So worst slew is read with
OpenSTA from the SPEF that the router writes, as sign-off reads it.

.. list-table:: Flow against sign-off
   :header-rows: 1

   * - Extraction
     - WNS, router (ns)
     - WNS, OpenSTA (ns)
     - Worst slew, OpenSTA (ns)
     - WNS gap to sign-off (ps)
     - Slew gap to sign-off (ps)
   * - Flow as it is
     - 0.256
     - 0.256
     - 1.377
     - 299
     - -104
   * - Rules and cuts
     - 0.155
     - 0.158
     - 1.453
     - 198 to 201
     - -28
   * - Corrected rules and cuts
     - 0.007
     - 0.010
     - 1.495
     - 50 to 53
     - +14
   * - Sign-off
     - 
     - -0.043
     - 1.481
     - 
     - 

Worst slew is at ``antbuf31470/A`` in every row. Corrected, the flow comes
within 50 ps of sign-off on WNS by the router's timer and 53 ps by
OpenSTA, and within 14 ps on worst slew. On sign-off's ten worst paths the
flow stays 50 ps optimistic on every one.

What was and was not checked
----------------------------

Checked: the slow corner in functional mode, on this one layout, with
sign-off's constraints; per-net R and C for the 47 nets of sign-off's 60
worst paths, and fits over 4,000 random nets; stage delays on the ten worst
paths; the router's timer against OpenSTA on the same SPEF.

Not checked:

* The correction factors were fitted on the nets of the paths they are
  then judged on. They must be checked on another layout before the flow
  relies on them. They still leave the flow about 50 ps optimistic, so the
  routed repair should keep a setup margin of at least that size.
* Hold, the typical and fast corners, and scan mode were not compared. The
  fast corner would need the kit's min rules file and its own factors.
* The ``set_layer_rc`` values for estimates were not tried in placement or
  global routing.
* No layout was rerouted or repaired with the new settings, and no
  sign-off run was made.
* We did not find out why the router's extractor couples less on long
  parallel wires. No option of its extractor closed the gap, so the
  correction sits in the rules file.

If the correction does not hold on the next layout, the next best way is to
check the routed repair's result against sign-off's own SPEF files. Read
them into the flow's final timing with ``read_spef -corner`` (slow and
fast), and give the repair a setup margin that covers the measured gap.
