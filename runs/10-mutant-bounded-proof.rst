Surviving mutant: a bounded equivalence proof that counts
========================================================

The comparison of the surviving mutant's outputs with the design's (runs/09-mutant-products.rst) proved them equal over
the first 44 cycles after reset, but did not count: the same check had never been seen to find a difference in a bad
mutant, so its pass could have come from a model or a bound too weak to see any. This record covers two changes that
settle that, and the deeper runs that followed. The RTL, the flow and the release figures are unchanged; the model is
the "all functions" form of runs/09 (``--lane-results --pivot-functions``), with the rules and assumptions of
scripts/mutant_proof/README.rst. Cycles count from reset, the reset cycle being cycle 0.

Changes (commit 7eb8b7a)
------------------------

- A bad mutant at the survivor's place. ``mutate.py first-column-pair-1`` inverts pair (0, 2) in context 0's first
  column: where the first column holds that entry it is left out (with pivot 0, the very entry that the survivor issues
  a cycle late), and elsewhere it is added. It is the same kind of change, in the same expression, as the sign-off's
  caught mutant number 29, which inverts pair (0, 5) and can act only in a group of six users or more. ``make
  test-mutant-equivalence`` now runs on it and passes only if the check places an output difference in a cycle; a
  time-out fails.
- Kissat. ``equivalence.py`` writes the unrolled miter as CNF and runs the Kissat SAT solver (4.0.2) three times side
  by side, with its default settings and with those tuned for satisfiable and for unsatisfiable problems; the first
  answer counts. A satisfying assignment is replayed on the miter unrolled with one output per cycle. MiniSat inside
  ABC stays as ``--solver minisat``.

The bench against both mutants
------------------------------

The bench was built by hand with Verilator 5.046 (``--binary --timing --timescale 1ns/1ps``, the sources of
``design.json`` with ``lmus_seq.sv`` replaced by ``mutate.py``'s output, renamed back to ``lmus_seq``) and run with
each of the nine plusargs of ``design.json``:

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
     - how
   * - first-column-pair-1 (bad)
     - 9 of 9
     - eight stop at the pivot unit's assertion that the column is complete by step cycle 10; ``errors`` stops at the
       sequencer's assertion that an idle context has nothing left to issue
   * - slot-valid (the survivor)
     - 0 of 9
     - every run ends with BENCH PASS

Results
-------

All runs use the model and rules of commit 7eb8b7a (the runs marked "by hand" ran Kissat with one setting on the
CNF that ABC's ``write_cnf`` wrote from the unrolled miter of the same model at 08fcc7d). Several ran side by side on
the 15-core machine, each solver on one thread.

.. list-table::
   :header-rows: 1

   * - mutant, depth (cycles)
     - AND nodes
     - solver
     - result
   * - survivor, 44
     - 1.66 M
     - Kissat, default settings, by hand
     - equal (UNSATISFIABLE) in 5.4 min
   * - survivor, 44
     - 1.66 M
     - ``make mutant-equivalence``, three settings
     - equal in 16 min (whole run; the setting for unsatisfiable problems answered); 17 min in the closing run
       (runs/11-closing-run.rst)
   * - bad mutant, 44
     - 3.95 M
     - ``make test-mutant-equivalence``, three settings
     - an output differs in cycle 42 (21 min, whole run; the setting for satisfiable problems answered); 22 min in the
       closing run. A first version of the script's Kissat step, with the default setting alone, gave no answer in 58
       min and was stopped.
   * - survivor, 48
     - 2.48 M
     - Kissat, default settings, by hand
     - equal in 47 min
   * - survivor, 48
     - 2.48 M
     - ``make mutant-equivalence MUTANT_EQUIVALENCE_CYCLES=48``, three settings, 2 h
     - equal in 58 min (whole run; the setting for unsatisfiable problems answered)
   * - survivor, 52
     - 4.77 M
     - Kissat, default settings, by hand, 3 h
     - no answer: stopped at its 3 h limit
   * - survivor, 52
     - 4.77 M
     - ``equivalence.py`` at 7eb8b7a, three settings, 2 h
     - no answer: undecided within the budget (each setting stopped at its limit)
   * - survivor, 56 / 60
     - 4.94 / 7.27 M
     - that first version of the script, default settings alone, 3 h each
     - no answer after 2 h 25 min each; stopped to free memory for the closing run (runs/11-closing-run.rst)
   * - sign-off's caught mutant 29, 48 / 52
     - 4.12 / 6.46 M
     - Kissat, default settings, by hand
     - no answer in 70 min; stopped to free the cores
   * - sign-off's caught mutant 29, 52
     - 6.46 M
     - ``equivalence.py`` at 7eb8b7a, three settings, 2 h
     - no answer: undecided within the budget

So the bound stands at 48 cycles: at 52 no setting decided the survivor, nor found the difference of the sign-off's
caught mutant 29, in two hours.

The replay of the bad mutant's difference places it in cycle 42 (and again in cycle 43), the first cycle in which the
survivor's action, too, can reach an output; which of the compared bits differ was not read out. So the check sees a
missing entry of the column that the survivor delays at the first cycle where it can matter, and at that depth it
finds the survivor equal.

What this settles
-----------------

The survivor is answered by a bounded equivalence proof, in ``make signoff`` from commit 7eb8b7a on: with the core
reset in the first cycle only, ``scan_en`` low and the registers without a reset at zero, no output of the five units,
and so of the block, differs from the design's in any of the first 44 cycles after reset, and the same check catches
the bad mutant within that bound. The bound covers the survivor's first possible action (cycle 26, the first step of a
three-user group whose first pivot is position 0) and its first possible effect on an output (cycle 42, the next pivot
event). It does not cover the later steps of that group, the rate results built from them, or any later action of
the mutant; what the bound leaves out is argued, not proved (scripts/mutant_proof/README.rst). The mutant stays a
survivor in the sign-off's count, which the bars allow.
