RTL freeze
==========

The RTL is frozen at commit ec1bdd1, with ``WINDOW_DEPTH`` 64. Later RTL
changes need a reason from a report, a review or a failing test.

This record first said that the last setup miss at sign-off's extraction
(-0.043 ns in run ``whole2``) lay with the flow's extraction and not with
the logic. That was wrong. All 28 failing endpoints were the load enables of
the qualifier's 160 ``last_vector`` registers, which waited for the 160-bit
compare with the stored vector and then fanned out through ``inv_16`` and
``clkinv_16`` stages driving up to 540 fF:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.043149 ns (at least 0),
     u_qualifier.last_vector[114]$_DFF_PP_/Q to u_qualifier.last_vector[108]$_DFF_PP_/DE;
     28 of 40038 endpoints miss, by 0.6966 ns in all

A vector that folds equals the stored one, so loading it changes nothing.
The registers are therefore loaded on every taken vector, and the enable no
longer waits for the compare. The next state is the same function (the
synthesized netlist of the new RTL was proved equal to it, 69,147 cells
against 69,277 before), and the bench and unit tests are unchanged. This is
the only RTL change since the freeze.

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

Speed grade
-----------

The speed grade's RTL (the code under ``SCU_FAST``) is frozen at commit
27e0f6c, after its first full pass: sign-off's whole run on its layout
after the ECO gives SIGNOFF PASS (run ``fast-record``, 29 checks passed,
``record`` writing the figures), with the bench, coverage, mutants,
equivalence, ``rtl`` and ``gatesim`` on that RTL and its netlist. No RTL
file changed between that commit and the pass; every change since was in
the flow, the ECO and the records. A later change to the speed grade's RTL
needs a reason from a report, a review or a failing test, as for the base.
