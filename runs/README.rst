Runs
====

One row for each run that decided something. Slacks are in ns at the slow
corner for setup and the fast corner for hold, areas in um2 of standard
cells (macros excluded). A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-depth
     - 4f41eee
     - synthesis, depths 16 to 64
     - 0.000 (estimate)
     - 
     - 
     - 
     - 
     - 801,775 at depth 64
     - ``synth-depth.rst``
   * - route-55
     - f57c695
     - global route
     - +0.817 (placed)
     - 0
     - -0.246 (placed)
     - 34,750 to 16,765
     - 
     - 
     - ``route-55.rst``
   * - cts-first
     - f57c695
     - clock tree
     - +0.452 (``scan_en`` at 0)
     - 0
     - +0.067
     - 
     - 
     - 1,031,191
     - ``cts-first.rst``
   * - layout-55
     - 5854909
     - GDS
     - +0.312
     - 0
     - +0.065
     - 15,268
     - 0
     - 1,026,297
     - ``layout-55.rst``
   * - whole2 (sign-off)
     - 5854909
     - GDS, whole sign-off
     - -0.043
     - -0.697
     - +0.103
     - 
     - 0
     - 1,026,297
     - ``signoff-whole.rst``
   * - signoff-fixes (main line, taken back)
     - 66344da (files before it)
     - GDS
     - -0.351 (sign-off)
     - -9.796 (sign-off)
     - -0.007 (sign-off)
     - 14,641
     - 0
     - 1,013,486
     - ``signoff-fixes.rst``
   * - try1 (setup margin 0.35 ns before routing)
     - d256f9d (files with one setting changed)
     - GDS
     - -0.968 (flow)
     - -1.869 (flow)
     - +0.111 (flow)
     - 
     - 0
     - 
     - ``signoff-fixes.rst``
