Release 1.2 from a clean checkout
=================================

Release 1.2 was built and signed off twice from clean clones, each with the folder of locked limits and the locked
testbench beside it and an empty build folder, on eight threads. The sign-off command takes ``--record`` and
``--release`` in separate runs only, so the first run wrote the record and the second held the release to it.

- Record run, commit e29f392: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with the own checks left out
  (``GRADE_CHECKS=`` and ``SHARED_CHECKS=`` on the command line, left to the release run) rebuilt every stage of both
  grades to the GDS and the hand-off views and gave SIGNOFF PASS for ``lmus`` and for ``lmus_1g`` (28 passed each,
  the record not applicable), and wrote both grades' rows of ``runs/signoff.csv``, which commit 90e3730 holds. An
  earlier record run, of c7d2e03, had failed the 800 MHz block's cell goal (runs/17-grade-1g-closure.rst).
- Release run, commit 90e3730: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` rebuilt every stage of both grades again, ran
  the whole sign-off of each grade under the release bars with the checks of that grade's layout, the integration trial
  on its views among them, and then the checks of the RTL and of the checks themselves, the surviving mutant's bounded
  rules check and bounded equivalence proof with their bad mutants among them. It gave SIGNOFF PASS for both grades,
  29 passed each with the record among them (20 of 20 figures as recorded), and every own check passed with its bad
  input caught. The run exited 0 after 74 minutes of wall time: about 20 for each grade's flow, sign-off and layout
  checks, and 40 for the shared checks, 37 of them in the mutant's two equivalence targets (10 minutes for the
  survivor, 27 for the bad mutant, whose difference was placed in cycle 42 again).

Commits e29f392 and 90e3730 differ in the record and the layout pictures only, and both runs built the same layouts:
every figure of the release run equals the record run's in both grades, the RTL simulation's time aside.

.. code-block:: text

   lmus     PASS  lock, size, placement, structure, bench, grid, design, coverage, crossings, equiv, macros, electrical,
                  parasitics, corners, slack, lvs, mutants, gatesim, drc, rtl, routing, power, exceptions, clocks,
                  constrained, sdc, ir, goals, record
            N/A   rebuilt, frozen, antenna, levels, faults
            PASS  record       20 of 20 items passed
            SIGNOFF PASS lmus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lmus_1g  PASS  the same 29 checks
            N/A   rebuilt, frozen, antenna, levels, faults
            PASS  record       20 of 20 items passed
            SIGNOFF PASS lmus_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
~~~~~~~~~~

In each grade the release run ran the checks of that grade's layout: ``make reset-xcheck-netlist``, ``slvt-share``
(7.46% and 14.14%), ``slice-check`` (2,808 registers, worst 0.000 um), ``scan-shift`` (16 chains, 9,935 flops),
``clock-tree`` on the tree's database and ``clock-tree-final`` on the final one at SS and FF, the late-memory case that
the clock tree check must fail, and ``integration-trial`` on the grade's views (every gap within 5 ps). All passed in
both grades, and the late memory was caught. Then, once for both: ``make reset-xcheck``, ``memory-gating`` (nine bench runs,
read data equal to the free-running twin in every cycle), ``step-length`` (longest step 16 cycles), ``lanes-range``,
every check's bad input (``make test-checks``, ``test-integration-trial``), ``mutant-proof`` (40 cycles) and
``mutant-equivalence`` (44 cycles) on the RTL with the new gates, each with its bad mutant caught. All passed.

``make clock-gating`` and ``make test-clock-gating-empty`` are reports outside ``make signoff``; on the release run's
databases and activity they gave, in both grades, 454 clock gates, each of which clocks a register or memory, 9,666 of
9,935 registers behind a gate (97.29%), and the twin gate that clocks nothing failed the report as it must.

Release 1.1 and both grades of 1.2
----------------------------------

Release 1.1's figures are from its release run (runs/15-release-1.1.rst), 1.2's from the release run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 800 MHz
     - release 1.2, ``lmus``, 800 MHz
     - release 1.2, ``lmus_1g``, 1 GHz
   * - total power at the workload (goals 34 and 42.5 mW)
     - 30.58 mW
     - 30.36 mW
     - 37.90 mW
   * - outside the macros (goals 7.07 and 8.84 mW)
     - 6.88 mW
     - 6.67 mW
     - 8.57 mW
   * - clock tree and gates / sequential / combinational
     - 2.21 / 1.87 / 2.81 mW
     - 2.16 / 1.68 / 2.83 mW
     - 2.71 / 2.09 / 3.77 mW
   * - energy of the workload's 22 groups
     - 538.2 nJ, its power over the 17.6 us window
     - 534.4 nJ
     - 533.6 nJ
   * - placed cells (goal at most 55,500 at 800 MHz)
     - 55,064
     - 55,400
     - 56,787
   * - hold buffers: scan hops / ports / functional
     - 39 / 628 / 688
     - 40 / 800 / 786
     - 34 / 575 / 800
   * - cell area, placed utilization
     - 8,907 um2, 56.8%
     - 8,905 um2, 56.8%
     - 9,066 um2, 57.4%
   * - setup ``func`` SS / TT / FF (goal at SS at least +40 ps at 800 MHz)
     - +74.5 / +310.5 / +375.6 ps
     - +74.6 / +307.1 / +376.4 ps
     - +35.4 / +208.2 / +263.8 ps
   * - hold ``func`` and ``shift``, SS / TT / FF
     - +26.3 / +12.9 / +2.9 ps
     - +15.0 / +10.8 / +5.3 ps
     - +25.2 / +15.7 / +8.4 ps
   * - hold at FF, the bridge's read data into ``clk_cfg``
     - +2.9 ps
     - +19.5 ps
     - +21.1 ps
   * - ``clk_core`` insertion SS / FF; skew SS / FF, memories included
     - 287.1 / 177.5 ps; 67.7 / 41.6 ps
     - 253.2 / 153.5 ps; 63.3 / 39.6 ps
     - 263.7 / 155.7 ps; 56.1 / 32.1 ps
   * - static IR drop
     - 0.62%
     - 0.62%
     - 0.77%
   * - SLVT share
     - 4.17%
     - 7.46%
     - 14.14%
   * - DRC on the deck's sample of windows; router violations
     - 0; 0
     - 0; 0
     - 0; 0
   * - wire length
     - 455,335 um
     - 456,794 um
     - 462,669 um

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
   * - ``lmus`` setup ``func`` SS
     - ``u_pivot.g_pipe[1].scaled_value_q[1]`` to ``u_pivot.g_pipe[1].update_re_q[17]``
     - the diagonal update's 18 x 18 product of the scaled column and the column, with its rounding, one stage of
       step cycles 10 to 13
     - +74.6 ps
     - The product in the small form that synthesis builds for 1.25 ns; the lanes' products follow within 2 ps.
   * - ``lmus`` hold ``func`` FF
     - ``axi_wdata[25]`` to ``u_axil.wdata_q[25]``
     - an AXI input with its external delay of 0 ps from the mean arrival into a register clocked after it
     - +5.3 ps
     - The input's hold against a ``clk_cfg`` register; repaired to its margin.
   * - ``lmus_1g`` setup ``func`` SS
     - ``u_pivot.mantissa_q[3]`` to ``u_pivot.g_pipe[1].product_re_q[31]``
     - the scaled column's 18 x 19 product of the column entry and the reciprocal mantissa, step cycles 6 to 10
     - +35.4 ps
     - The product in the faster form that synthesis builds for 1.0 ns, after repair; the diagonal update's products
       follow within 2 ps.
   * - ``lmus_1g`` hold ``func`` FF
     - ``u_loader.return_entry_q[5]`` to ``u_loader.data_entry_q[5]``
     - a register-to-register hop inside the loader
     - +8.4 ps
     - Repaired to its margin.

::

   Startpoint: u_pivot.mantissa_q[3]$_DFF_P_
   Endpoint: u_pivot.g_pipe[1].product_re_q[31]$_DFF_P_
       0.2562 ^ u_pivot.mantissa_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.1513   data arrival time
       1.1867   data required time
       0.0354   slack (MET)
