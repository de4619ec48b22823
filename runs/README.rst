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
