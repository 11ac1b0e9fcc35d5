Surviving mutant: outputs compared with the data path's functions cut out
=========================================================================

The comparison of the surviving mutant's outputs with the design's (runs/08-mutant-outputs.rst) gave no result, because
SAT sweeping had to reason through the lanes' and the pivot unit's multipliers. This record covers a model of the same
five units in which those multipliers, and in its last form three more of the data path's pure functions, are cut out
and tied only by the rules that a function keeps (scripts/mutant_proof/README.rst, `Outputs of the five units`): a
multiplier with a zero operand gives zero, and a function's value equals that of the same function, in either copy, in
the same cycle or up to two cycles earlier, that had the same arguments. The core reset is asserted in the first cycle
only and ``scan_en`` is held low. The RTL, the flow and the release figures are unchanged (release 1.0, a055338).

Three forms of the model were run, each from the commit named:

- products: the 18 multipliers cut out (fcd0521);
- products and lane results: each lane's next result too (``--lane-results``, 360f02f);
- all functions: also each pivot pipe's scaled value and diagonal update (``--pivot-functions``, 3ddb428), the form
  that ``make mutant-equivalence`` uses.

Runs were on one thread each, several side by side on a 15-core machine; cycles count from reset, the reset cycle being
cycle 0.

Result
------

With all functions cut out, the survivor's outputs equal the design's in every one of the first 44 cycles after reset
(MiniSat, 10 minutes): a bounded proof that reaches two cycles past the first cycle in which an output can depend on
the mutant. The caught mutant of the first column was not caught at any depth that the solver decided (36 cycles:
equal; 40 to 52 cycles: no result within the budget), so the check has not been seen to find a real difference, and
its pass does not count yet. Deeper miters of the survivor gave no result. The mutant stays a survivor.
``make mutant-equivalence`` at commit 47dc025 repeated the survivor's 44-cycle pass in 9 minutes.

What the model shows by structure
---------------------------------

.. list-table::
   :header-rows: 1

   * - step (products form)
     - survivor
     - caught mutant (first column)
   * - first cycle in which the mutated value can differ (``bmc3`` on one copy, products free, reset free)
     - 26
     - 17
   * - data registers given one shared free value in that cycle
     - 5,839
     - 5,839
   * - the miter unrolled and structurally hashed is constant 0 through cycle
     - 42 (43 cycles: 0 AND nodes; 44 cycles: 1.52 million)
     - not searched; 36 cycles: 0.97 million AND nodes
   * - AND nodes of the miter unrolled to 44 / 48 / 52 / 56 / 64 cycles
     - 1.52 M / 2.33 M / - / 4.60 M / 6.92 M
     - 3.73 M / - / 6.05 M / - / -

So no output can depend on the survivor in the first 42 cycles after reset (the model of runs/08, with the
multipliers in and the core reset free, gave 38). The outputs that first depend on it, in cycle 42, are the pivot
event's (``piv_valid``, ``piv_pos``, ``piv_step``, ``piv_d``, ``piv_s2``), read from the unrolled miter with one
output per compared bit.

What the solver decided
-----------------------

.. list-table::
   :header-rows: 1

   * - form
     - mutant, depth (cycles)
     - AND nodes
     - engine, budget
     - result
   * - products
     - survivor, 43
     - 1.51 M
     - MiniSat, 50 min, unrolled by hand
     - equal (UNSATISFIABLE) in 36 min
   * - products
     - survivor, 44
     - 1.52 M
     - MiniSat, 50 min, unrolled by hand
     - equal in 42 min
   * - products
     - survivor, 48 / 56 / 64
     - 2.33 / 4.60 / 6.92 M
     - MiniSat, 2 h each
     - no result: time-out
   * - products
     - caught, 36
     - 0.97 M
     - MiniSat
     - equal in 3 min (whole run)
   * - products
     - caught, 40
     - 1.65 M
     - MiniSat, 50 min, unrolled by hand
     - no result: time-out
   * - products
     - caught, 44 / 52
     - 3.73 / 6.05 M
     - MiniSat, 2 h each
     - no result: time-out
   * - products
     - survivor, 48 and 64; caught, 44
     - as above
     - ``iprove``, about 60 min
     - no result, each in its second iteration; stopped
   * - products
     - survivor, 48 and 64; caught, 44
     - as above
     - ``&fraig -x``, about 2 h
     - no result; stopped at 17%, 6% and at least 69% of the nodes
   * - products and lane results
     - caught, 36
     - 0.98 M
     - MiniSat
     - equal in 2 min (whole run)
   * - products and lane results
     - survivor, 44
     - 1.60 M
     - MiniSat
     - equal in 35 min (whole run)
   * - products and lane results
     - survivor, 48; caught, 44
     - 2.41 / 3.83 M
     - MiniSat, 1 h each
     - no result after about 40 min; stopped to free the cores for the next form
   * - all functions
     - survivor, 44
     - 1.66 M
     - MiniSat
     - equal in 10 min (whole run)
   * - all functions
     - survivor, 48
     - 2.48 M
     - MiniSat, 1 h
     - no result: time-out
   * - all functions
     - caught, 44 / 52
     - 3.95 / 6.46 M
     - MiniSat, 1 h each
     - no result: time-out
   * - all functions
     - survivor, 52 / 56
     - 4.77 / 4.94 M
     - MiniSat, 1 h each
     - no result: time-out
   * - all functions
     - caught, 48
     - 4.12 M
     - MiniSat, 1 h
     - no result: time-out

Rows marked "unrolled by hand" ran MiniSat on the miter that ABC's ``frames`` wrote from the model that
``equivalence.py`` built, outside the script; the others are whole runs of ``equivalence.py``.

A first version of the rules, found wanting
-------------------------------------------

The first version of ``consistency.py`` (in the working tree before fcd0521, not committed) tied a product only to a
product of the other copy. With it the survivor's 40-cycle miter hashed to a constant, the caught mutant's 36-cycle
miter was decided equal in 52 s, and the survivor's 56-cycle miter gave a difference after 47 minutes: ``piv_d``
(bits 1 to 15) differed from cycle 50 on. The difference was replayed on the model's AIGER netlist by a plain
simulation of its gates, cycle by cycle, with the inputs the solver chose, and traced back register by register:

- cycle 35: the original issues pair (0, 2) of context 0 on lane 1 and the mutant does not, as the mutant's pick
  intends; cycle 36: the mutant issues the same pair on lane 0, with the same entry, scale and column operands, both
  scale and column zero;
- cycle 38: the original's lane 1 writes its result, and cycle 39 the mutant's lane 0 writes a different one. Both
  multiplied zero by zero, but the model gave the original's lane 1 (cycle 36) and lane 0 (cycle 37) different free
  products for it, and the mutant's lane took the second through the same-cycle rule;
- from there the column that the pivot unit captured, its scaled values, the diagonal updates and the pivot value all
  differed, and the pivot value reached ``piv_d`` in cycle 50.

The design cannot do this, since a multiplier gives one product for one pair of operands: the difference came from
rules too weak, not from the mutant. The committed rules add the zero-operand rule and tie products within each copy,
which removes that path; all runs in the tables above use them.

Core reset after the first cycle
--------------------------------

With the core reset free after the first cycle, in a version of this model that was not committed (products tied to
the other copy only, two cycles back), the solver found a difference at cycle 39 that is a behaviour of the design: a
core reset in cycles 36 to 39 cancels the mutant's late write of a column entry but not the original's earlier one, so
the two designs leave reset with a different stale diagonal and a different ``piv_d``. Whether that reaches the block's
outputs has not been checked; scripts/mutant_proof/README.rst gives the reasoning, and lists it as a weakness of the
mutant's standing. The runs here assume the core reset in the first cycle only.

What stays open
---------------

The survivor is still a survivor. Proved, with the core reset in the first cycle only, ``scan_en`` low and the
registers without a reset at zero: over the first 40 cycles after reset the mutant keeps every step rule that the
original keeps (``make mutant-proof``), and over the first 44 cycles no output of the five units, and so of the
block, differs from the design's (``make mutant-equivalence``). Not proved: any cycle from 44 on, and the check that
gives the second result has not caught the caught mutant at any depth it decided (``make test-mutant-equivalence``
has not passed). Next: place the caught mutant's first output difference by simulating both designs from reset,
decide both mutants at that depth, and give the solver the miter one cycle at a time from cycle 42 on.
