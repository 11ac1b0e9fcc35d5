1 GHz grade: power, clock skew and the crossing
===============================================

The release 1.1 RTL met 1 GHz but drew 9.02 mW outside the memories against the grade's 8.84 mW
(runs/16-grade-1g-release-1.1-rtl.rst). The grade was closed in the development runs below, each from synthesis to the
final database on eight threads, for both grades where the change touched both. The figures are the flow's own: setup
and hold of ``func`` from the final stage's timing on its extraction, and the ``clk_core`` skew over the registers
from the same report, memories left out. ``make clock-tree-final`` counts the memories too, and is named where it is
quoted. Each sign-off run of
the grade was ``signoff run signoff/lmus_1g.toml``, whole or with ``--only power,goals,size,placement``.

.. list-table:: Development runs
   :header-rows: 1
   :widths: 5 35 12 12 12 24

   * - run
     - change
     - 800 MHz: setup SS, hold FF, skew SS
     - 1 GHz: setup SS, hold FF, skew SS
     - 1 GHz outside the memories
     - what it showed
   * - 0
     - release 1.1 RTL, the grade's constraints (runs/16)
     - not run
     - +22.2, +6.5, 56.6 ps
     - 9.02 mW (whole sign-off)
     - timing met; power over by 0.18 mW
   * - 1
     - no scale buffers for position 7 (R4-1); hold repair keeps 24 ps on the crossing (R4-2)
     - +72.3, +6.7, 62.3 ps
     - not run
     - not run
     - FF hold at the crossing +18 ps and more, against +2.9 ps in release 1.1
   * - 2
     - lane-issue registers behind three clock gates (R4-4), enables on registers and the first step's event
     - +70.4, +5.4, 83.0 ps
     - +19.4, +10.0, 80.7 ps
     - 8.81 mW (``--only``)
     - 0.20 mW saved; ``make clock-tree-final`` failed at 800 MHz, memories to registers 83.0 ps at SS
   * - 3
     - tree builder's skew bound 50 ps instead of 60 ps
     - same as run 2
     - same as run 2
     - not run
     - the builder's own skew was 25 ps, so the bound did not act; the setting went back to 60 ps
   * - 4
     - early sinks on a twin of their tree buffer
     - +77.3, +5.0, 49.8 ps
     - +29.8, +6.0, 66.0 ps
     - 8.88 mW (whole sign-off)
     - skew fixed; the twins, each the size of its buffer, cost 0.06 mW of clock power
   * - 5
     - twins of the smallest clock buffer; the ingest's half flags and the pool table's write request behind gates
     - +57.7, +4.8, 57.3 ps
     - +24.9, +7.0, 47.1 ps
     - 8.57 mW (``--only``; whole sign-off of the record run: the same)
     - 1 GHz met every goal; the 800 MHz block placed 55,592 cells, over its 55,500 (record run below)
   * - 6
     - the twins' size by grade: a copy of the tree buffer at 800 MHz, the smallest clock buffer at 1 GHz
     - +60.6, +2.0, 46.4 ps
     - as run 5
     - as run 5
     - 55,400 placed cells at 800 MHz; both grades met every goal in the record run of e29f392

Power outside the memories
--------------------------

The clock-gating report of run 0 listed the sequencer's lane-issue registers first among the ungated groups:
``class_q`` (112 flops, 0.144 mW), ``issued_q``, ``todo_q`` and ``pending_q`` (56 flops and about 0.072 mW each), whose
inputs change in 2 to 3% of cycles. Gating them was expected to save about 0.25 mW. The first enables read the
words themselves (``todo`` and ``issued``), which lie on the sequencer's issue pick, the limiting path of run 0 at
+35.4 ps; they were changed before the run to registers and the first step's event, which cover the same cycles. Run 2
saved 0.20 mW (sequential power 2.32 to 2.17 mW), for 8.81 mW.

Clock skew
----------

In run 2 the clock tree check at 800 MHz failed: the nine memories, clocked a level ahead, lay 83.0 ps from the latest
register at SS. The latest registers were the ingest's half tags, 43 ps after the mean. Their path ran through
``clkbuf_4_12__f_clk_core``, which drove five leaf buffers and, hung there a level ahead, five memory gates and three
port gates: 85 fF, a 105 ps slew, and 80 ps in the leaf buffer below it.

::

   13   85.18  105.47   65.65  212.06 ^ clkbuf_4_12__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
    9   31.76   44.25   80.07  292.13 ^ clkbuf_leaf_83_clk_core/Y (BUFx12f_ASAP7_75t_L)
   16   12.27   37.84   38.95  331.08 ^ u_ingest.g_half[12].u_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)

A tighter bound for the tree builder (run 3) changed nothing, since the builder's own skew was 25 ps: the spread came
from the gates hung after the build. In run 4 each early sink hangs on a twin of the buffer that it would have shared,
fed from that buffer's input and placed on it. At 800 MHz the skew at SS fell to 47.4 ps among the registers and
75.4 ps with the memories, and the insertion to 258.8 ps; at 1 GHz to 62.9 ps. The twins, each as large as its
buffer, raised the clock power by 0.06 mW, and run 5 builds them from the smallest clock buffer.

Cells at 800 MHz
----------------

A first whole ``--record`` run, of c7d2e03 with run 5's flow, failed the 800 MHz block's goal: 55,592 placed cells
against 55,500. ``make breakdown`` against release 1.1 rebuilt from 4071410 (55,064 cells, the release figure again):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1
     - run 5
     - run 6
   * - hold buffers: functional / ports / scan hops
     - 688 / 628 / 39
     - 1,025 / 957 / 46
     - 786 / 800 / 40
   * - timing repair
     - 5,278
     - 4,774
     - 5,162
   * - clock buffers and gates
     - 542 and 453
     - 550 and 454
     - 550 and 454
   * - synthesized logic
     - 47,031
     - 47,381
     - 47,205
   * - placed cells
     - 55,064
     - 55,592
     - 55,400

The smallest twins clock the port registers and the memories later than the tree buffer that they copy, and hold
repair paid for it on the input paths and at the memories' inputs: 673 hold buffers more than release 1.1. A twin of
the buffer's own size clocks them as early as that buffer and took 402 of them back (run 6). At 1 GHz, where the
power goal binds and the cell count does not, the smallest twins stay. The 800 MHz block keeps 100 cells in hand. The
271 hold buffers that it still places above release 1.1 were not traced further: the crossing's 24 ps and the
registers behind the new gates are the changes that can add them.

Hold at the crossing
--------------------

With 14 ps more hold uncertainty between the clocks while hold is repaired, the flow's extraction of run 4 gave at FF
+42.6 ps from ``clk_cfg`` to ``clk_core`` and +18.0 ps from ``clk_core`` to ``clk_cfg`` at 800 MHz, and +37.8 and
+22.0 ps at 1 GHz. Release 1.1 had +2.9 ps on the bridge's read data.

Products written out
--------------------

Before any RTL change, the planned product form (specification, Products) was written as a module and checked against
``*`` in the simulator: exhaustively for 14 width and signedness cases from 4 x 1 to 8 x 8 bits, and with the corner
operands and 200,000 random pairs at each of the design's widths, 22 cases without a wrong product. A copy with the sign
extension of an odd signed operand left out gave 10,144 wrong products, so the check catches that fault. Each form was
then synthesized alone as an 18 x 18 signed product between registers, with the grade's libraries, and timed without
wires at the slow corner:

.. list-table::
   :header-rows: 1

   * - form
     - cells at a 1 ns target
     - cells at a 400 ps target
     - path at a 400 ps target
   * - ``*``, built by synthesis
     - 800
     - 1,034
     - 513 ps
   * - written out: radix-4 digits, carry-save tree, Kogge-Stone adder
     - 1,211
     - 1,424
     - 592 ps
   * - written out, with synthesis's adder at the end
     - 1,128
     - 1,386
     - 552 ps

The written form lost in size and in time, so it was not adopted, and the module and its check were not kept. The
review of the plan (doc/design_review.rst, P1 to P11) had asked for exactly this measurement first.
