Speed grade RTL
===============

The RTL of ``dufftown_scu_fast`` changes four units under the define
``SCU_FAST``, one change for each class of failing path in the run record
``fast-probe`` (the plan, section Speed grade, gives what and why). No
stage is added. Without the define every file preprocesses to its text
before the change, and synthesis of the base gives the same netlist as
before (SHA-256 ``9fda76ab0fdc...``), so the released revisions rebuild as
they were.

Synthesis
---------

``make fast-synth`` synthesizes with the define and the speed grade's
constraints into ``build/fast/synth``. The first column is the unchanged
RTL synthesized at 8.0 ns, the second the speed grade's RTL (commit
27e0f6c).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL unchanged
     - Speed grade RTL
   * - cells
     - 70,565
     - 71,232
   * - flops
     - 18,114
     - 18,886
   * - cell area (um2)
     - 812,342
     - 825,999 (+1.7%)
   * - synthesis's own estimate at 8.0 ns
     - met, 0.14 ns spare
     - met, 0.007 ns spare

The 772 added flops are the lanes' 800 input copies, 110 in the
dictionaries and 22 fill copies in staging, less the 160 of
``slot_vector``, which has no reader any more. Synthesis's estimate uses
ideal clocks and spends any spare slack on area, so its path lists are no
measure of the change. A scratch build that asks synthesis for the
shortest period it can reach gave 6.92 ns before and 6.69 ns after, and at
8.0 ns its failing endpoints fell from 7,263 to 135 (broadcast 3,835 to 1,
staging 3,394 to 128). After the change its limit is the ``mc_data``
output ports, whose budget holds at the layout's tree rather than at
synthesis.

Equivalence and function
------------------------

``make fast-equiv`` proves the fast netlist equal to the fast RTL (exit 0,
11 s). A proof of the fast netlist against the base RTL ended undecided
(exit 2, without a counterexample), so the sameness of the two grades rests
on simulation: a port monitor bound into the bench compared both
configurations at both periods, 24 runs, and every output matched at every
edge of both clocks.

Sign-off's function checks on the speed grade's configuration, run
``fast-function`` (``signoff run signoff/dufftown_scu_fast.toml --only
lock,design,bench,coverage,mutants``, commit aa1991b's RTL):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 567 s
   figures: bench_cycles=6880 bench_vectors_per_kcycle=1000

Coverage is 97% of lines and branches. Mutants: 26 of 30 over all modules
and 18 of 20 in control logic were caught. Four survivors are the base's
own (a pad's slot, the wait after the pad and two deep counter bits, which
the testbench notes explain). Two are new and sit in the speed grade's
code: bit 27 of a write-back word stuck at 0 in the forwarded way-1
compare, and ``stop_request`` stuck at 0 in the qualifier's unfolded
close. The unit testbenches now catch both (``scu_coder_lane_tb``, case
"hit on way 1 of the word in stage 0", and ``scu_control_tb``, case "stop
at run age 1"), each run on a scratch copy of the RTL with the mutant in
it. Sign-off's mutant check runs only the locked bench, so its verdict on
them does not change.

The unit testbenches run in both configurations in the simulator and in
Verilator. Their directed cases for the speed grade (15 dictionary
forwarding cases, 21 staging appends over every carry case, 20 run-closing
cases) were each seen to fail on deliberate one-line faults in scratch
copies of the RTL, 25 faults in all, and pass on the RTL.
