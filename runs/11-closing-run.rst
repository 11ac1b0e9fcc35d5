Closing run with the mutant's bounded proof among the own checks
================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 7eb8b7a, with the folder of locked
limits beside the clone and an empty build folder. It rebuilt every stage from synthesis through routing, the ECO stage
and the final database to the GDS and the hand-off views, ran the whole sign-off command with ``--record``, and then
every own check with its bad input, the integration trial, the mutant's bounded rules check and, new in this run, the
mutant's bounded equivalence proof with the bad mutant that it must catch (runs/10-mutant-bounded-proof.rst). Commit
7eb8b7a changes no file of the design, its constraints or its flow against release 1.0 (a055338). Wall time: 4 minutes
to the views, 23 in the sign-off command and 47 in the own checks, of which the two equivalence targets took 38 (17 for
the survivor, 22 for the bad mutant). Other runs shared the machine's 15 cores (runs/10), so the times are longer than
on an idle machine.

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, bench, coverage, crossings, macros, equiv, electrical,
         parasitics, slack, corners, lvs, mutants, gatesim, rtl, drc, routing, power, exceptions, clocks, constrained,
         sdc, ir, goals
   N/A   frozen, rebuilt, antenna, levels, faults
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lmus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the limits, the outline goal among them, and passed; the goals check held the die to
27,835.5 um2 (27,700 to 27,970). The ECO stage found nothing to repair and passed the routed database on unchanged.
Every figure of the sign-off report equals release 1.0's (runs/06-release-1.0.rst), and ``--record`` rewrote
runs/signoff.csv with the same values, so the file is unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - this run (and release 1.0)
   * - setup slack ``func`` SS / TT / FF
     - +56.5 / +305.0 / +373.1 ps
   * - setup slack ``shift`` SS / TT / FF
     - +4517 / +4660 / +4739 ps
   * - hold slack ``func`` and ``shift`` SS / TT / FF
     - +25.8 / +14.5 / +8.5 ps
   * - die, core
     - 136.188 x 204.390 um (27,835.5 um2), 131.868 x 200.070 um
   * - placed cells, cell area, utilization
     - 58,782, 9,135 um2, 57.7%
   * - clock latency (``clk_cfg``, SS), skew, port skew
     - 248.6 ps, 38.0 ps, 17.3 ps
   * - power, static IR drop
     - 49.1 mW, 7.6 mV (1.08%)
   * - DRC
     - 0 markers judged, on the deck's sample of 59 of the die's 294 windows of 10 um (73,738 markers in 14 rules
       that stock blocks break too, not judged)
   * - router violations
     - 0
   * - coverage, mutants
     - 99.4% lines, 97.9% branches; 29 of 30 and 20 of 20 caught (survivor 14, the lane-issue pick)

Limiting paths
--------------

The setup and hold paths that runs/06-release-1.0.rst records are this run's limiting paths too, with the same slacks.
Read from this run's sign-off timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the sign-off
folder), worst first, with the worst hold at SS and TT, which runs/06 does not name:

.. code-block:: text

   func  SS setup  +56.5 ps  u_pivot.g_pipe[0].scaled_value_q[20]  -> u_pivot.g_pipe[0].update_im_q[15]
                   +59.8 ps  g_lane[0].u_lane.column_im_q[11]      -> g_lane[0].u_lane.quotient_q[3][8]
                   +61.5 ps  g_lane[0].u_lane.column_im_q[11]      -> g_lane[0].u_lane.quotient_q[3][2]
   func  TT setup +305.0 ps  u_core_reset.rst_q                    -> cmd_ready
   func  FF setup +373.1 ps  u_core_reset.rst_q                    -> cmd_ready
   shift SS setup   +4517 ps gram_valid                            -> u_ingest.word_q[1]
   func and shift, hold:
         SS +25.8 ps, TT +14.5 ps  u_seq.load_bank_q[1]            -> u_ingest.half_complete_q[5]
         FF  +8.5 ps               axi_wdata[20]                   -> u_axil.wdata_q[20]
                     +9.0 ps       u_pivot.g_pipe[0].update_diagonal_q[15] -> u_pivot.half_value_q[12]
                     +9.2 ps       u_seq.g_entry[1].index_q[6]     -> u_seq.g_entry[0].index_q[6]

What limits each path, its stages, the crossings and the port groups, and what would be tried next if the clock moved,
are in the table of runs/06; the flow's reports of the final database that it quotes were not compared line by line
with this run's, only the sign-off reports above.

Own checks
----------

Every own check passed and caught its bad input: reset X on the RTL and the netlist, elimination step, ``LANES``
range, SLVT share (7.49%), slice placement, scan chains and shift, clock tree at both corners, pin table, the
integration trial (every item; every port-group gap within 5 ps, the largest 0.9 ps), and the mutant's checks::

   mutant-proof: PASS, slot-valid: the mutant keeps every step rule that the original keeps, in the first 40 cycles after reset
   mutant-proof: FAIL, first-column: the mutant breaks a step rule that the original keeps, in cycle 11 after reset
   mutant-proof: the bad input was caught
   mutant-equivalence: PASS, slot-valid: no output differs from the design as written in any of the first 44 cycles (17 min, Kissat)
   mutant-equivalence: FAIL, first-column-pair-1: an output differs from the design as written in cycle 42 after reset (22 min, Kissat), see ...
   mutant-equivalence: the bad input was caught

The layout picture ``doc/layout.png`` drawn by this run equals the committed one.
