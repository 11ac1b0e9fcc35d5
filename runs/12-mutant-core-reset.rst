Surviving mutant: the core reset in the middle of a group
=========================================================

The bounded proof of runs/10-mutant-bounded-proof.rst assumes the core reset in the first cycle only. With the core
reset free, the five units' outputs differ: a reset while the mutant's one-cycle-late column write is in flight leaves
the two designs with a different stale diagonal, and ``piv_d`` differs from then on. That this reaches no output of the
block was argued, not checked. This record covers the checks that settle it within the same bound, and a longer try
at the unbounded rules check. The RTL, the flow and the release figures are unchanged. Cycles count from reset, the
reset cycle being cycle 0. Runs were made on the 15-core machine with several side by side, so the times are longer
than alone.

Changes (commits 8932e0b, 6432f11 and 39f2592)
----------------------------------------------

- ``equivalence.py --reset-free``: the core reset is asserted in the first cycle and then whenever a free input is
  low, alike in both copies. ``--qualified``: the pivot event's fields (``piv_set``, ``piv_sub``, ``piv_step``,
  ``piv_pos``, ``piv_d``, ``piv_s2``, 46 of the 332 compared bits) are compared only in cycles in which the original's
  ``piv_valid`` is high; every other bit, ``piv_valid`` included, in every cycle.
- ``make rate-check``: the rate unit, the only reader of the pivot fields in the block's top (``rtl/lmus.sv`` connects
  them to the sequencer, which drives them, and to ``lmus_rate`` only), lets no pivot field that arrives without
  ``piv_valid`` reach an output. The equivalence tool proves the rate unit's synthesized netlist equivalent, after a
  reset and with free registers, to its RTL and to ``rate_masked.sv`` (the unit with the pivot fields held at zero
  while ``piv_valid`` is low), with the core reset free after the first reset (its script in ``tools/``). At 8932e0b
  the same property was first checked on ABC instead (``rate_check.py``, removed at 39f2592): two copies of the unit
  and one induction step with an invariant written from the register names (9,340 register pairs, 141 of them equal
  only while their pipeline stage is valid), decided by ABC's ``iprove`` in 1 to 2 s; it proved the property and
  placed the bad unit's difference in cycle 10. Once the equivalence tool was seen to prove it, the check moved to
  that tool.
- Targets: ``make mutant-equivalence-reset`` and ``make test-mutant-equivalence-reset`` (not in ``make signoff``,
  since each takes about two hours), ``make rate-check`` and ``make test-rate-check`` (in ``make ci``).

Runs
----

The comparison runs (``equivalence.py``) used the scripts of 8932e0b (they were started before a comment in
``equivalence.py``'s header changed; the code is the same), the model of runs/10 (``--lane-results
--pivot-functions``), 44 cycles, Kissat 4.0.2 with three settings side by side, and a budget of 7,200 s (9,000 s for
the bad mutant).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - survivor, reset free, pivot fields qualified (``make mutant-equivalence-reset``)
     - PASS: no output differs in any of the first 44 cycles; the mutant first acts in cycle 26, 5,839 data registers
       cut there, miter of 3,562,604 AND nodes
     - 105 min
   * - survivor, reset free, every bit compared in every cycle
     - FAIL: an output differs in cycle 43 (replayed on the unrolled miter). Since the qualified run passes, that
       difference lies in the pivot fields while ``piv_valid`` is low: the core reset does reach them, as argued before
     - 95 min
   * - bad mutant ``first-column-pair-1``, reset free, qualified (``make test-mutant-equivalence-reset``)
     - no answer: all three solver settings stopped at the 9,000 s limit (first action in cycle 17, miter of 5,203,831
       AND nodes). The reset-free, qualified check has therefore not been seen to find a bad mutant's difference;
       without the qualification the same model places the reset's difference in cycle 43 (row above)
     - 150 min
   * - rate unit (``make rate-check``, at 39f2592)
     - PASS without bound: the netlist equivalent after reset to the RTL and to ``rate_masked.sv``, both proofs
       accepted by the tool's checker (log excerpt in ``tools/logs``)
     - 8 min on 8 threads
   * - rate unit with the log stage's valid bit set in reset (``make test-rate-check``)
     - FAIL as it must: not equivalent to the same unit behind ``rate_masked.sv``
     - 5 s after synthesis

Before either form, ABC's ``pdr`` ran on the two copies of the rate unit for an hour and stopped at frame 11 without an
answer, and a first invariant of the ABC form named each register by only one of its names, took ``piv_d_q[16]``
(also named ``d_exponent[4]``) for a register equal in every cycle, and failed its induction step; it then read every
name. What the two parts give together is in scripts/mutant_proof/README.rst, "Core reset after the first cycle":
over the first 44 cycles, with the core reset in any cycle, no output of the block differs.

The rules check without bound
-----------------------------

The rules model of ``make mutant-proof`` (946 inputs, 1,010 registers after ABC's ``scorr``) ran again without the
bound, on one thread each, with a budget of 3 hours: ``pdr`` stopped at frame 17, ``dprove`` at frame 16 and ``int``
(interpolation) at its limit, each without an answer (UNDECIDED). That check stays bounded at 40 cycles.

Not covered
-----------

The reset-free comparison is bounded at 44 cycles, like the comparison that it extends; the mutant's later actions
stay argued (scripts/mutant_proof/README.rst). The bad mutant and the unqualified run show that the check sees a
difference where there is one; they do not show how deep a difference it would miss. The bad mutant's run through the
reset-free, qualified check gave no answer, so that check's bad input is still to be seen failing; a run with a larger
budget, or the bad mutant at a smaller depth, is the next step. ``scan_en`` stays low.
