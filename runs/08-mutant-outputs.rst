Surviving mutant: outputs compared with the data path
=====================================================

The sign-off's mutant check leaves one survivor, the lane-issue pick in ``lmus_seq`` (scripts/mutant_proof/README.rst).
The bounded check on record since release 1.0 (``make mutant-proof``) compares the design's step rules, not its
outputs, assumes the original's rules, and leaves the step from the rules to the outputs to reasoning. This record
covers two attempts to compare the outputs themselves. Neither finished, so the mutant is still a survivor. The RTL,
the flow and the release figures are unchanged (release 1.0, a055338); the scripts below are from commits 2d495df
(the output comparison) and 25d5199 (the whole-block run).

Outputs of the five units, unrolled from reset
----------------------------------------------

``make mutant-equivalence`` (``scripts/mutant_proof/equivalence.py``) builds the loader, both lanes, the register
file, the pivot unit and the sequencer as the block's top wires them, with the rest of the block as free inputs and
``scan_en`` held low, and compares all 332 bits that these units drive into the rest of the block in every cycle. Its
steps and their results, for the survivor and for the caught mutant of the first column (number 29 of the sign-off's
list), counting the reset cycle as cycle 0:

.. list-table::
   :header-rows: 1

   * - step
     - survivor
     - caught mutant
   * - first cycle in which the mutated value can differ (``bmc3`` on one copy)
     - 26
     - 17
   * - first cycle in which an output can depend on the mutant (miter unrolled and structurally hashed)
     - 39
     - 31
   * - data registers given one shared free value in the first cycle of action
     - 5,839 of 8,012
     - 5,839 of 8,012
   * - miter unrolled to 40 cycles (survivor) and 32 cycles (caught mutant), AND nodes
     - 1.98 million after ABC's ``dc2`` (2.33 million with the data left in)
     - 1.26 million, structurally hashed only
   * - SAT sweeping of that miter
     - no result, see below
     - no result, see below

The miter is one netlist of the core written twice, so that both copies hash together in every cycle before the
mutant acts. For the first 39 cycles after reset the survivor's outputs are therefore proved equal, but that bound ends
before any effect of the mutant can reach an output, and the caught mutant passes the same way for its first 31
cycles: it is a proof that shows nothing about the mutant's effect.

From the first cycle of reach on, SAT sweeping has to prove nodes of the two copies equal that compute the same
values in different cycles, each through the whole run from reset. Runs of ABC on the survivor's 40-cycle miter, each
on one thread, read the unrolled miter that ``equivalence.py`` writes (the one without the data cut from the script's
state before the cut was added):

.. list-table::
   :header-rows: 1

   * - engine
     - data cut
     - ran
     - result
   * - ``iprove``
     - no
     - 41 min
     - no result, in its second iteration
   * - ``&fraig -x``
     - no
     - 48 min
     - no result; its progress figure stood at 8.7%
   * - ``&fraig -y``
     - no
     - 48 min
     - no result; its progress figure stood at 9.2%
   * - ``dprove``
     - no
     - 48 min
     - no result, in its second fraiging iteration
   * - ``&cec -m``
     - no
     - 48 min
     - printed nothing past its start
   * - ``iprove``
     - yes
     - 67 min
     - no result, in its second iteration
   * - ``&fraig -x``
     - yes
     - 67 min
     - no result; its progress figure stood at 10.1%

``iprove`` on the caught mutant's 32- and 36-cycle miters ran 21 minutes without a result either. Earlier in the same
session, ``bmc3`` on a sequential miter of four of these units (without the loader, and without the shared structure)
reached only frame 8 or 9 in about four minutes, and ``pdr`` on one copy of the schedule model of ``make mutant-proof``,
the mutant's and the original's alike, with the step rules asserted and nothing assumed, ran 30 minutes to frame 14
without a result.

Sequential equivalence of the whole block
-----------------------------------------

``make mutant-block-equivalence`` (its script is in ``tools/``, see tools/README.rst) gives the whole block to the
equivalence tool: the RTL as written is the reference, and the candidate is the synthesized netlist of the RTL with the
mutated sequencer. Registers are free, that is matched by behaviour and not by name, both designs are compared after
the reset, ``scan_en`` is held at 0, and no rule on pulses applies (glitches and crossings are not judged). There is no
bound in this check, so a pass would have settled the mutant.

It gave no answer, for the survivor and for the caught mutant alike: the search for a relation between the two
designs' registers used up its share of the budget after 28 minutes of a 40-minute run (8 threads for the survivor, 4
for the caught mutant, side by side). Its diagnosis listed 177 and 4 compared points that differ under the register
pairing it had reached, with no counterexample, so the check has not been seen to catch the bad mutant either. A
second run on the survivor alone, with a 60-minute budget on 6 threads from commit 25d5199's script, ended the same
way after 40 minutes. Short excerpts of the logs are in ``tools/logs/``.

What stays open
---------------

The survivor is still a survivor. What is proved: over the first 40 cycles after reset the mutant keeps every step
rule that the original keeps (``make mutant-proof``), and no output of the block can depend on it in the first 39
cycles. What is not: any output from cycle 39 on.
