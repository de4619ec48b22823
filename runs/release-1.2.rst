Release 1.2
===========

Release 1.2 adds the spare-cell revision ``dufftown_scu_spare`` and the
metal revision ``dufftown_scu_metal``. The base, the production revision
and the speed grade are unchanged: their final DEFs in the working tree are
those of release 1.1 byte for byte (``make released-layouts``, SHA-256
``7ccba38b0636...``, ``101b03e6bfc6...``, ``69dfb45eba32...``).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``metal-function``
     - ``signoff run signoff/dufftown_scu_metal.toml --only
       lock,design,bench,coverage,mutants`` after ``make metal-sources``,
       commit 2ce966c
     - PASS on all five; coverage 99.63% of lines, 97.33% of branches;
       mutants 27 of 30 over all modules and 19 of 20 in control logic
   * - ``metal-rtl``
     - ``make metal-sources metal-model-test metal-lint metal-unit
       metal-synth metal-equiv``
     - 53 model tests pass; three unit testbenches pass; 69,875 cells
       synthesized; equivalence proved (18,127 registers)
   * - ``ci-probe``
     - the five new CI steps in a clean clone of commit 0d84a23 with an
       empty home
     - all pass
   * - ``spare-stage``
     - ``make spare spare-checks spare-signoff-check`` (``runs/spare-stage.rst``)
     - stage built; own checks pass but two listed aims; ``--only
       slack,electrical,frozen`` PASS
   * - ``spare-final``
     - whole sign-off of the spare revision with ``--record``
       (``runs/excerpts/spare-final.txt``)
     - SIGNOFF PASS, 30 checks, 31 min
   * - ``spare-release``
     - ``--release`` on the spare revision, in the working tree
       (``runs/excerpts/spare-release.txt``)
     - SIGNOFF PASS, 31 checks (``record`` within 2% of the recorded
       figures), 44 min
   * - ``metal-eco``
     - ``make metal-eco``, eight attempts (``runs/metal-eco.rst``)
     - not built: at best 6 router violations between changed nets
   * - ``handoff-spare``
     - ``make handoff-spare``, 4 min 20 s, from run ``spare-final``
     - views written to ``build/handoff/spare``; LEF byte for byte the
       production revision's; timing models with the same pins and arcs;
       clock report ``cap_clk`` mean 4.756 ns, skew 0.750 ns at ss

Not run
-------

``make signoff`` and ``make release`` from a clean checkout of this
release were not run. The metal revision's layout does not exist, so its
whole sign-off, its release bars, ``frozen`` with its figures, the clock
report of the leaves that gain sinks, its scan shift, the equivalence of
its routed netlist and its hand-off were not run either. The function
checks ran in the working tree.

Mutants
-------

The metal configuration's mutant run leaves four survivors, the same four
as the released revisions' runs and none in the new logic: bit 24 of
``VECTOR_COUNT`` stuck at 0 and a saturation flag of the drop count (deep
counter bits that a bench of this length does not reach), a pad's slot in
overflow, and the wait after the pad. The last two change only when the
capture side is busy after a stop, which the ports do not show within the
specification's bounds (testbench notes). No better test was written for
them in this release.
