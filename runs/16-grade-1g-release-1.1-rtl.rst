1 GHz grade: the release 1.1 RTL at 1 GHz
==========================================

The first run of the 1 GHz grade took the release 1.1 RTL (79bbaa1) through the flow of commit 1941003 with
``GRADE=lmus_1g``, eight threads, into an empty build folder: synthesis against the grade's constraints, placement,
the clock tree, routing, the ECO stage and the final database. The whole sign-off then ran on it
(``signoff run signoff/lmus_1g.toml``). The flow took about six minutes to the final database and the sign-off
eleven. ``make slack-by-unit`` read the placed database before any repair and the clock-tree database.

Result
------

The grade meets timing with the 800 MHz RTL. Every check of the sign-off passed but the goal on power outside the
memories, and the record, which had no row for the grade yet.

.. code-block:: text

   FAIL  goals        7 of 8 items passed
           fail power_outside_macros_mw: 9.0195 (at most 8.84)
   SIGNOFF FAIL lmus_1g (not signed off): 27 passed; failed: goals, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 800 MHz
     - release 1.1 RTL at 1 GHz
   * - synthesized cells
     - 49,294
     - 51,284
   * - placed cells
     - 55,064
     - 56,721
   * - setup ``func`` SS (sign-off)
     - +74.5 ps
     - +35.4 ps
   * - hold ``func`` FF (sign-off)
     - +2.9 ps
     - +8.8 ps
   * - total power at the workload
     - 30.58 mW (goal 34)
     - 38.35 mW (goal 42.5)
   * - outside the memories
     - 6.88 mW (goal 7.07)
     - 9.02 mW (goal 8.84)
   * - clock tree and gates / sequential / combinational
     - 2.21 / 1.87 / 2.81 mW
     - 2.80 / 2.32 / 3.90 mW
   * - ``clk_core`` skew at SS (sign-off)
     - 67.7 ps
     - 52.0 ps

Scaled by the clock, release 1.1 would draw 8.60 mW outside the memories at 1 GHz. The grade drew 0.42 mW more, almost
all of it in combinational logic (3.90 against 3.51 mW scaled): synthesis built faster and larger logic for the shorter
period (1,990 more cells), and repair added more.

Where the time goes
-------------------

Synthesis met the clock by its own estimate of the layout less 15 ps, on a port path. Before any repair, on the
globally placed database with ideal clocks, 51 of 20,622 endpoints missed 1 GHz at SS:

.. list-table::
   :header-rows: 1

   * - unit, endpoint kind
     - failing
     - within 50 ps
     - worst
   * - lane 1 registers
     - 34
     - 90
     - -84.9 ps
   * - pivot unit registers
     - 16
     - 156
     - -14.1 ps
   * - lane 0 registers
     - 1
     - 66
     - -2.5 ps
   * - sequencer registers
     - 0
     - 41
     - +34.7 ps
   * - memories, output ports, every other unit
     - 0
     - 18
     - +36.2 ps or more

Lane 1's misses are its result registers: the five-term sum ``a - q0 - q1 - c0 - c1`` on 21 bits and its saturation,
which synthesis built there as a chain of 17 full adders from the rounding carries. Lane 0, the same RTL, got a
shorter structure and missed by 2.5 ps. The pivot unit's misses are the first half of the comparator
(``half_value_q``, step cycle 14). Placement's repair met all of them (+55.1 ps). The clock tree, with its repair at
both corners on placement parasitics, left +21.9 ps at SS and +8.5 ps hold at FF. After routing and the ECO stage the
flow's extraction gave +22.2 ps and +6.5 ps, and the sign-off +35.4 ps and +8.8 ps.

The elimination step
~~~~~~~~~~~~~~~~~~~~

Worst setup slack at SS of the registers that close each stage of the step (specification, Schedule), on the
clock-tree database with propagated clocks and placement parasitics. Nothing fails. The tightest stages are the
products, each within 22 to 32 ps of the period.

.. list-table::
   :header-rows: 1

   * - step cycles
     - stage and its registers
     - worst slack
   * - 0
     - pivot index and value (``pivot_q``, ``pivot_value_q``), registered with the normalized pivot
       (``reciprocal_x_q``, +56.2 ps)
     - +56.2 ps
   * - 1 to 5
     - reciprocal, one register stage a cycle: seed table (``seed_q``, +167.2 ps), first Newton product of 18 x 17
       bits (``first_quotient_q``, ``first_carry_q``, +26.2 ps), ``2^18 - t`` (``error_q``, +290.0 ps), second Newton
       product of 17 x 19 bits (``second_quotient_q``, ``second_carry_q``, +30.5 ps), clamp to ``2^17``
       (``mantissa_q``, +160.4 ps)
     - +26.2 ps
   * - 1 to 8
     - column of the pivot through the lanes: issue (``issue_*_q``, +95.6 ps), operands (+78.5 ps), four 18 x 18
       products (``quotient_q``, +21.9 ps), five-term sum and saturation (``result_*_q``, +34.7 ps), capture in the
       pivot unit (``column_q``, +106.6 ps)
     - +21.9 ps
   * - 6 to 10
     - scaled column: pick (``pick_column_q``, +79.0 ps), 18 x 19 product (``product_*_q``, +21.9 ps), rounding,
       shift and saturation (``scaled_value_q``, +190.4 ps)
     - +21.9 ps
   * - 10 to 13
     - diagonal update: two 18 x 18 products and the saturating subtract (``update_*_q``, +25.3 ps), diagonal write
       (register file diagonal words, +69.6 ps)
     - +25.3 ps
   * - 14, 15
     - comparator halves (``half_value_q``, +46.7 ps; ``half_index_q``, +101.8 ps)
     - +46.7 ps

Outside the step, the sequencer's issue pick (``class_q`` and ``issued_q`` through the class and lane picks into
``todo_q`` and ``pending_q``) is within 25 to 32 ps, and it is the sign-off's limiting path of this layout: from
``u_seq.class_context_q[2]`` to ``u_seq.todo_q[0][1]``, 868 ps of logic in 32 cells, +35.4 ps.

What followed
-------------

Timing needs no change of the RTL or of the schedule at 1 GHz, so no logic moves between the step's cycles. The
power outside the memories does: 0.18 mW must go at least. The clock-gating report of this run put the sequencer's
lane-issue registers (``class_q``, ``issued_q``, ``todo_q``, ``pending_q``, 280 flops on the free-running clock) first
among the ungated groups, at 0.36 mW together, and planned gating them to save about 0.25 mW. The pivot unit's four
gates that clock no register go too. runs/17-grade-1g-closure.rst records both and what they gained.
