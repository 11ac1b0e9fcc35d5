Release 1.1 from a clean checkout
=================================

Release 1.1 was built and signed off twice from clean clones, each with the folder of locked limits and the locked
testbench beside it and an empty build folder, on eight threads. The sign-off command takes ``--record`` and
``--release`` in separate runs only (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
run of your own``), so the first run wrote the record and the second held the release to it.

- Record run, commit 6180772: ``make signoff`` with both flags rebuilt every stage to the GDS and the hand-off views
  and stopped at the sign-off command with that error. ``signoff run signoff/lmus.toml --record`` on the same build
  then gave SIGNOFF PASS (28 passed) and wrote ``runs/signoff.csv``, which commit 4071410 holds. The own checks of that
  run were stopped and left to the release run.
- Release run, commit 4071410: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` rebuilt every stage again, ran the
  whole sign-off under the release bars, and then every own check with its bad input, the integration trial on the new
  views and the surviving mutant's bounded proofs. It gave SIGNOFF PASS under the release bars, 29 passed with the
  record among them (20 of 20 figures as recorded), and every own check passed with its bad input caught, the memories'
  gating check, the integration trial on the new views and both bounded proofs of the surviving mutant among them. The
  run exited 0.

Commits 6180772 and 4071410 differ in documents, records and the continuous-integration checks only, and both runs built
the same layout: every figure of the release run equals the record run's, the RTL simulation's time aside. The release
run took 58 minutes of wall time: about 3 to the views, 12 in the sign-off command, and 43 in the own checks, 39 of them
in the mutant's two equivalence targets (9 minutes for the survivor, 30 for the bad mutant, whose difference was placed
in cycle 42 again).

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench, grid, coverage, crossings, macros, equiv, electrical,
         parasitics, mutants, slack, corners, lvs, gatesim, drc, rtl, exceptions, constrained, clocks, sdc, power,
         routing, ir, goals, record
   N/A   frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lmus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 and 1.1
-------------------

Release 1.0's figures are from its release run (runs/06-release-1.0.rst), 1.1's from the release run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - total power at the workload (goal at most 34 mW)
     - 49.12 mW
     - 30.58 mW
   * - macros (21.5 mW of it the locked per-macro powers)
     - 42.05 mW
     - 23.69 mW
   * - outside the macros (goal at most 7.07 mW)
     - 7.07 mW
     - 6.88 mW
   * - clock tree and clock gates / sequential / combinational
     - 2.19 / 1.98 / 2.90 mW
     - 2.21 / 1.87 / 2.81 mW
   * - leakage, memories included
     - 1.25 mW
     - 1.22 mW
   * - placed cells (goal at most 55,500)
     - 58,782
     - 55,064
   * - hold buffers: scan hops / inputs / functional
     - 3,010 / 739 / 1,266
     - 39 / 628 / 688
   * - cell area, placed utilization
     - 9,135 um2, 57.7%
     - 8,907 um2, 56.8%
   * - registers behind a clock gate
     - 92.2%
     - 93.8%
   * - setup ``func`` SS / TT / FF (goal at SS at least +40 ps)
     - +56.5 / +305.0 / +373.1 ps
     - +74.5 / +310.5 / +375.6 ps
   * - hold ``func`` and ``shift``, SS / TT / FF
     - +25.8 / +14.5 / +8.5 ps
     - +26.3 / +12.9 / +2.9 ps
   * - ``clk_core`` insertion SS / FF; skew SS / FF
     - 262.4 / 159.4 ps; 40.4 / 23.3 ps
     - 287.1 / 177.5 ps; 67.7 / 41.6 ps
   * - registers on port paths, farthest from the mean arrival
     - 17 ps
     - 35 ps
   * - static IR drop
     - 1.08%
     - 0.62%
   * - SLVT share
     - 7.49%
     - 4.17%
   * - DRC on the deck's sample of 59 windows; router violations
     - 0; 0
     - 0; 0
   * - wire length
     - 459,982 um
     - 455,335 um

The power figures rest on the memories' typical views and their locked powers, and are estimates there. The power
outside the macros fell by 0.19 mW, less than the memory clocks (18.4 mW): the reciprocal pipeline's gates took its
151 flops off the clock in most cycles, and the nine memory gates (``ICGx8DC``) replaced the nine buffers that had
clocked the memories.

Limiting paths
--------------

From the sign-off's reports of the release run (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 8 30

   * - path
     - start, end
     - stages that take the time
     - slack
     - what limits it
   * - setup ``func`` SS
     - ``u_pivot.seed_q[3]`` to ``u_pivot.first_quotient_q[16]``
     - the first Newton product of the reciprocal: operand recoding 240 ps, a chain of full adders 650 ps, and the
       last adder 105 ps
     - +74.5 ps
     - One 18 x 17 product in a cycle, and a capture clock 47 ps ahead of the launch: the seed stage's gate hangs
       one tree level deeper than the first stage's. Next, if the clock moved: useful skew at the first
       stage's gate.
   * - hold ``func`` FF
     - ``u_axil.bridge_rdata_q[27]`` (``clk_core``) to ``u_axil.rdata_q[27]`` (``clk_cfg``)
     - the read data of the bridge straight into the response register, with the 33 ps of crossing uncertainty
     - +2.9 ps
     - The crossing's own uncertainty; these endpoints showed the largest gap between estimate and extraction, and the
       ECO stage found them met on its extraction.

::

   Startpoint: u_pivot.seed_q[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_pivot.first_quotient_q[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
       0.2736 ^ u_pivot.seed_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.3524   data arrival time
       1.4270   data required time
       0.0745   slack (MET)

ECO stage
---------

The ECO stage read the routed database at setup +63.7 ps and hold +26.3 ps at SS, setup +381.2 ps and hold +1.4 ps at
FF, with no slew, capacitance or fanout violation, and passed it on unchanged::

   eco: routed slow setup 63.7 hold 26.3 fast setup 381.2 hold 1.4 slow shift_hold 26.3 fast shift_hold 1.4 slew 0 capacitance 0 fanout 0
   eco: no violation at either corner, the routed database passes unchanged

Not run or not judged
---------------------

The deck ran on 59 of the die's 294 windows. The memories have no GDS and only typical views, so DRC and LVS saw their
abstracts, and their timing, power and the IR drop are estimates. ``make mutant-equivalence-reset`` (about two hours)
was not run for release 1.1.
