RTL freeze
==========

The RTL is frozen at commit ec1bdd1, with ``WINDOW_DEPTH`` 64. Routing,
timing and coverage called for no RTL change after it: the routed layout
closes with no router violation, sign-off's coverage check passes (lines and
branches over 90%), the routed netlist is proved equal to this RTL, and the
last setup miss at sign-off's extraction (-0.043 ns in run ``whole2``) lies
with the flow's extraction, not with the logic depth. Later RTL changes need
a reason from a report, a review or a failing test.

The outline is fixed in the flow's settings from the measured starting
utilization of 55.1%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,528.16 x 1,947.52 um (0 0 2528.16 1947.52)
   * - Core
     - 2,517.12 x 1,936.64 um (5.52 5.44 2522.64 1942.08), 1.30:1
   * - Standard cells, scan flops and taps at the start
     - about 0.943 mm2
   * - SRAMs
     - 3.045 mm2, fourteen
   * - Keep-out inside the core
     - 0.119 mm2
   * - Starting utilization
     - 55.1%

The macros fit this outline with their channels (25 um at every side, at
least 60 um at top and bottom edges, 110 um link channel), as the floorplan
check shows on every placed and routed layout since commit 5854909.
