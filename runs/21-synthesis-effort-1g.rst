Release 1.4 at 1 GHz: starting utilization, spare flop reach and the tree's cluster drivers
===========================================================================================

Continuous integration of 590dd8a failed in one step of 22: the floorplan check of the 1 GHz grade after global
placement (``make check-floorplan GRADE=lmus_1g``) found a starting utilization of 55.05% (printed 55.1%), against the
target of 54% and the check's tolerance of one point. The outline is frozen with the RTL (specification, Floorplan), so
the starting utilization moves with the netlist: the release 1.4 RTL gave 8,401.8 um2 of cells, every flop counted as
its scan twin, at 800 MHz (54.47%) and 8,556.0 um2 at 1 GHz, whose synthesis misses the clock by 41 ps by its own
estimate and spends area on the miss. The release run of 8aeb027 had not run that check, since it belongs to
continuous integration alone. This record covers the repair and the three 1 GHz layouts that followed. The 800 MHz
layout is that of release 1.4 throughout: its global placement and clock tree came out byte for byte as in the
release run of 8aeb027 after each change below.

Synthesis
---------

Three syntheses of the 1 GHz grade with the release 1.4 RTL, each alone on four threads. Area is the synthesis
report's, macros included; the starting cell area is the floorplan's, with scan twins.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area
     - clock by the estimate
     - starting cells, utilization
   * - default effort (release 1.4 as run)
     - 52,012
     - 13,676.5 um2
     - missed by 41 ps
     - 8,556.0 um2, 55.05%
   * - goal area
     - 51,470
     - 13,648.3 um2
     - missed by 10 ps
     - not laid out
   * - high effort
     - 50,133
     - 13,547.2 um2
     - missed by 10 ps
     - 8,426.7 um2, 54.56%

High effort came within 10 ps of the clock with 1% less area, in 57 s. By its area, the goal ``area`` would have left
the grade about 0.05 points inside the tolerance, so it was not laid out. The 1 GHz grade is now
synthesized at high effort and the 800 MHz grade as before (af0088e, ``tools/synth.tcl``).

Layout runs
-----------

Each run is the flow of one commit on eight threads, from synthesis to the views, then ``make signoff-grade
GRADE=lmus_1g SIGNOFF_FLAGS=--record`` with every own check of the grade. The clock-tree check's own test fails on its
late-memory database in each run, as it must.

1. af0088e (high effort). Flow: ``func`` setup +24.2 ps at SS, hold +4.5 ps at FF. Sign-off: SIGNOFF PASS, 28 passed;
   setup +29.7 ps, hold +5.1 ps, 37.89 mW, 8.56 mW outside the memories. Own checks: all passed but ``make
   spare-check``, which found a core site of the east strip beside bank 5, at (131.8, 64.3), 78.2 um from the nearest
   spare ``clk_core`` flop, against the plan's 75 um. The four flop groups of each control unit stand among that
   unit's registers, and in this placement no unit's registers reached that part of the strip, while in the earlier
   layouts one did (68.2 um at 800 MHz in release 1.4).
2. 5492037 (spares). The spare step now moves a ``clk_core`` flop group to the site nearest any core site that lies
   over 75 um from every group, taken from the site whose loss leaves the farthest core site nearest (specification,
   Spare cells). At 1 GHz one of the AXI bridge's groups moved to a site of gates alone beside bank 5, and the farthest
   core site came to 57.6 um from a spare flop. At 800 MHz nothing moved. Flow: setup +19.3 ps, hold +8.5 ps. Sign-off:
   SIGNOFF FAIL, goal ``power_outside_macros_mw`` at 9.0065 mW against 8.84; every other check and every own check
   passed (setup +26.0 ps, hold +8.0 ps, SLVT 15.41%).
3. 704f9e3 (cluster drivers). See the diagnosis and the trials below.

Diagnosis of run 2
~~~~~~~~~~~~~~~~~~

The sign-off power report's cells, summed by kind against the release run of 8aeb027 (8.69 mW outside the memories),
show the internal power of the clock's cells 0.33 mW higher (1.559 against 1.226 mW), more than the whole rise of
0.32 mW, while logic, flops and leakage moved by a few microwatts. In run 2 the tree builder drove 212 clusters with ``BUFx12f`` where the
release layout had 116, made 553 leaf clusters where it had 666, and upsized 215 of the register file's clock gates to
``ICGx2``. A spare flop group is one more sink of the tree, so the change of the tree's shape is the tree builder's
response to a changed placement, not a change of the clock's load.

Two trials of the tree, each a whole 1 GHz flow of the run 2 inputs with one option of the tree builder, then the
sign-off power check alone (``signoff run --only power``) on its final layout:

.. list-table::
   :header-rows: 1

   * - trial
     - leaf clusters
     - ``BUFx12f``
     - ``ICGx2``
     - flow setup / hold
     - total power
     - outside the memories
   * - run 2, tree builder's choice
     - 553
     - 212
     - 218
     - +19.3 / +8.5 ps
     - 38.331 mW
     - 9.007 mW
   * - ``BUFx8`` drives the sink clusters
     - 690
     - 102
     - 205
     - +23.4 / +6.3 ps
     - 38.083 mW
     - 8.758 mW
   * - clusters of 16 sinks
     - 716
     - 127
     - 3
     - +25.0 / +6.9 ps
     - 38.116 mW
     - 8.791 mW

The first acts on the cause that the report shows, the strong cluster drivers, and draws the least, so the 1 GHz grade
now gives the tree builder ``BUFx8`` as the cluster driver (``clock_leaf_options`` in the flow's settings, 704f9e3).
The 800 MHz tree keeps the tree builder's choice, and its clock tree stage came out unchanged. The flow of 704f9e3
gave the trial's final layout byte for byte.

Run 3, the flow of 704f9e3: ``func`` setup +23.4 ps at SS and hold +6.3 ps at FF by the flow. Sign-off with
``--record``: SIGNOFF PASS, 28 passed; setup +29.96 ps, hold +4.73 ps, 38.08 mW, 8.76 mW outside the memories (0.08 mW
under the limit, 0.07 mW over release 1.4 as first laid out), 50,124 synthesized cells, 9,287 um2 of cells,
467,878 um of wire. Every own check of the grade passed: SLVT 14.00% of the cells, the farthest core site 57.6 um from
a spare flop and a whole fix within 37 to 65 um of 95% of each unit's registers (69 um of all), the clock tree at SS
36.0 ps among the registers and 48.0 ps with the memories on the tree stage, 39.2 and 47.8 ps on the final layout, and
the integration trial within 5 ps.
Its figures are the grade's rows of ``runs/signoff.csv`` (9028129).

The bad mutant's equivalence
----------------------------

The release run of 8aeb027 ended with the bounded equivalence of the proof's bad mutant (``first-column-pair-1``)
undecided within its budget of 3600 s. The same step, run alone with a budget of 12,000 s
(``scripts/mutant_proof/equivalence.py first-column-pair-1 --lane-results --pivot-functions --depth 44``) while the
layout and sign-off runs above shared the machine, found the difference in cycle 42 after reset in 147 minutes, as
release 1.1's harness had in 22 (runs/10-mutant-bounded-proof.rst). So the check does catch the bad mutant with this
harness, but not within the release budget; the harness and the RTL are those of 8aeb027. The row stays in
``signoff/pending``.

Release run
-----------

A fresh clone of 9028129 with the folder of locked limits and the locked testbench beside it, on eight threads:
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` with the two bounded equivalence steps left out of the shared
checks (``SHARED_CHECKS`` without ``mutant-equivalence`` and ``test-mutant-equivalence``), since their RTL and harness
are those of 8aeb027. 75 minutes. Excerpt of its log::

   SIGNOFF PASS lmus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   integration-trial: FAIL, 2 items failed
   FAIL timing func ss gram setup: 130 inputs, worst slack block +238.9 ps, model +239.9 ps, largest gap -5.4 ps (gram_last)
   SIGNOFF PASS lmus_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt-share: PASS, SLVT 14.00% of 57227 cells, limit 28%
   spare-check: PASS, 972 spares as planned, unused, within reach
   clk_core skew at slow: 39.2 ps, from 213.6 ps at u_seq.in_data_q[38]$_DFF_P_/CLK, limit 80 ps, ok
   memories at slow: 9 clock pins from 205.0 ps at u_rate.u_table.u_macro/clk to 228.2 ps at g_bank[7].u_bank.u_macro/clk, skew with the registers 47.8 ps, ok
   integration-trial: PASS, every gap within 5 ps
   mutant-proof: PASS, slot-valid: the mutant keeps every step rule that the original keeps, in the first 40 cycles after reset
   mutant-proof: the bad input was caught

Both grades passed the sign-off with the record (the 1 GHz figures equal to those of run 3, the 800 MHz figures to
release 1.4's first layout). The 800 MHz layout came out as in the release run of 8aeb027, with its integration trial
failed as before (``signoff/pending``). Every other own check of both grades and every shared check that ran passed,
each with its bad input caught. The 1 GHz figures: 38.08 mW, 8.76 mW outside the memories, 536.2 nJ for the workload,
57,227 placed cells, setup ``func`` +30.0 / +214.7 / +271.2 ps at SS / TT / FF, hold +19.7 / +12.6 / +4.7 ps, skew
47.8 ps with the memories and 39.2 ps among the registers at SS on the final layout, IR drop 0.77%.

Beside the release run, ``make mutant-equivalence`` on a second clean clone of 9028129 passed (survivor 14, 44 cycles,
23 minutes), and ``.ci/run`` on that clone passed all 22 steps in 24 minutes.
