Release 1.0 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit a055338, with the folder of locked
limits beside the clone and an empty build folder. It rebuilt every stage from synthesis through routing, the ECO stage
and the final database to the GDS and the hand-off views, ran the whole sign-off command with ``--record``, and then
every own check with its bad input, the integration trial and the bounded proof of the surviving mutant. It took 57.5
minutes of wall time: 8 to the views, 36 in the sign-off command and 14 in the own checks, of which the mutant's proof
took 8. This run closes the outline goal, the ECO stage and the limiting paths, and is the release build of 1.0.

.. code-block:: text

   PASS  lock, size, placement, design, structure, bench, grid, coverage, crossings, equiv, macros, parasitics,
         electrical, slack, corners, lvs, mutants, gatesim, rtl, drc, power, exceptions, clocks, constrained, sdc,
         routing, ir, goals
   N/A   frozen, antenna, rebuilt, levels, faults
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lmus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the limits, the outline goal among them, and passed. The goals check held the die to
27,835 um2 (27,700 to 27,970). The ECO stage found nothing to repair and passed the routed database on unchanged::

   eco: routed slow setup 47.0 hold 25.4 fast setup 356.5 hold 6.4 slow shift_hold 25.4 fast shift_hold 6.4 slew 0 capacitance 0 fanout 0
   eco: no violation at either corner, the routed database passes unchanged

The layout is the same as that of the previous release build (runs/04-release-build.rst). Synthesis gives the same
netlist after the ``LANES`` check, and every later stage the same database, so every figure of the sign-off report
agrees with that run's.

.. list-table:: Sign-off figures against the previous release build
   :header-rows: 1

   * - figure
     - runs/04
     - release 1.0
   * - setup slack ``func`` SS / TT / FF
     - +56.5 / +305.0 / +373.1 ps
     - +56.5 / +305.0 / +373.1 ps
   * - hold slack ``func`` and ``shift`` SS / TT / FF
     - +25.8 / +14.5 / +8.5 ps
     - +25.8 / +14.5 / +8.5 ps
   * - setup slack ``shift`` SS / TT / FF
     - +4.52 / +4.66 / +4.74 ns
     - +4.52 / +4.66 / +4.74 ns
   * - clock latency, skew, slew, port skew (sign-off's measures)
     - 249 ps, 38 ps, 31.6 ps, 17 ps
     - 249 ps, 38 ps, 31.6 ps, 17 ps
   * - synthesized cells, registers
     - 49,216, 9,935
     - 49,216, 9,935
   * - placed cells, cell area, utilization
     - 58,782, 9,135 um2, 57.7%
     - 58,782, 9,135 um2, 57.7%
   * - die, area
     - 136.188 x 204.390 um
     - 136.188 x 204.390 um, 27,835.5 um2 (goal 27,700 to 27,970)
   * - power at the workload, of which macros
     - 49.1 mW, 42.0 mW
     - 49.1 mW, 42.0 mW
   * - static IR drop
     - 1.08% (7.6 mV)
     - 1.08% (7.6 mV)
   * - router violations; DRC violations on the deck's sample
     - 0; 0 (sample not recorded)
     - 0; 0 on 59 of the die's 294 windows of 10 um
   * - coverage, lines and branches
     - 99.4%, 97.9%
     - 99.4%, 97.9%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The DRC deck ran on a sample of 59 of the die's 294 windows of 10 um, which the command draws. Another 73,738 markers
lie in 14 rules that stock blocks break too, and the command does not judge them. The SRAMs have no GDS, so the deck
and LVS see their abstracts.

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``reset-xcheck`` (RTL and synthesized netlist)
     - every control output known from the release of reset
   * - ``step-length``
     - longest step 16 cycles; 640.0 cycles per group between the first and last of 24 results
   * - ``lanes-range``
     - 2 and 3 lanes elaborate, 1 and 4 stop with the design's message
   * - ``slvt-share``
     - 7.49% of 58,782 cells
   * - ``slice-check``
     - 2,808 registers on their sites, worst 0.000 um
   * - ``scan-shift``
     - 16 chains, 9,935 flops, 128 bits through each
   * - ``clock-tree`` on the final database, SS / FF
     - insertion 262.4 / 159.4 ps max, 244.6 / 147.8 ps mean; skew 40.4 / 23.3 ps; clk_cfg 8.3 ps behind / 6.1 ps
       ahead of clk_core at the bridge
   * - ``clock-tree`` on the clock-tree database, SS / FF
     - insertion 283.8 / 175.5 ps max; skew 36.5 / 24.1 ps
   * - ``integration-trial``
     - PASS: pins agree across LEF, netlist, four Liberty models and RTL (413 bits), LEF size equals the die, supplies
       on M8 and M9, every port group's setup, hold and clock-to-output within 5 ps of the block's own timing
   * - ``mutant-proof``
     - PASS to its bound: the mutant keeps every step rule that the original keeps in the first 40 cycles after reset.
       The caught mutant of the first column fails the same check at cycle 11. No unbounded proof, so the mutant stays
       a survivor
   * - every check's bad input
     - caught

Views built in ``build/flow/views``: ``lmus.gds``, ``lmus.lef``, ``lmus.v`` (no fill or taps), ``lmus.spef`` (slow
corner), ``lmus_func_ss.lib``, ``lmus_func_ff.lib``, ``lmus_shift_ss.lib``, ``lmus_shift_ff.lib`` and the
self-contained ``lmus_func_ss.sdc``, ``lmus_func_ff.sdc``, ``lmus_shift_ss.sdc`` and ``lmus_shift_ff.sdc``.

Limiting paths
--------------

Slack is the sign-off command's for the endpoint (its worst path there), and the stages are read from the flow's own
report of the final database (``limiting_func_slow.rpt``, ``limiting_func_fast.rpt``, ``paths_*.rpt`` in
``build/flow/final``), which reads setup about 10 ps and hold about 2 ps worse than sign-off. Where sign-off's worst path
to the endpoint starts elsewhere, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 8 36

   * - path
     - start, end
     - stages that take the time
     - slack
     - what limits it, and what next if the clock moved
   * - setup ``func`` SS, 1st
     - ``u_pivot.g_pipe[0].scaled_value_q[20]`` to ``update_im_q[15]``
     - operand recoding 185 ps, partial-product select 80 ps, carry-save tree of full adders 500 ps, carry-propagate
       adder 200 ps, rounding 90 ps
     - +56.5 ps
     - One 18 x 18 product with its rounding in a cycle, and a capture clock 22 ps earlier than the launch once derated.
       Next: SLVT on the adder tree (7.5% used of 28%), then useful skew at the capture registers. A pipeline stage
       here would break the 16-cycle step.
   * - setup ``func`` SS, 2nd
     - ``g_lane[0].u_lane.column_im_q[11]`` to ``quotient_q[3][8]``
     - the lane's product: operand selection 330 ps, full-adder tree 515 ps, carry-propagate adder and rounding 205 ps
     - +59.8 ps
     - The same product in the lane's multiply stage. Next: as above; the lanes' latency of 4 is fixed by the step
       frame.
   * - setup ``func`` SS, 3rd
     - ``g_lane[0].u_lane.column_im_q[11]`` to ``quotient_q[3][2]``
     - as the 2nd
     - +61.5 ps
     - As the 2nd.
   * - hold ``func`` FF
     - ``axi_wdata[20]`` to ``u_axil.wdata_q[20]``
     - port buffer 12 ps and one hold buffer 24 ps, against a capture clock 20 ps later than the port's mean
     - +8.5 ps
     - An input with no minimum delay into a register clocked after the mean. It does not move with the clock period.
   * - hold ``shift`` FF
     - ``axi_wdata[20]`` to ``u_axil.wdata_q[20]``; next ``u_pivot.g_pipe[0].update_diagonal_q[15]`` to the scan input
       of ``u_pivot.half_value_q[12]``
     - the same input path; the scan hop is a direct wire, 32 ps of clock-to-output against a capture clock 25 ps
       later, less 17 ps of common-path pessimism
     - +8.5 ps; +9.0 ps
     - Hold is held at the repair's margin. It does not move with the period.
   * - crossing ``clk_cfg`` to ``clk_core``, setup SS
     - ``u_axil.bridge_req_q`` to the enable of ``u_axil.u_core_gate``
     - request flop 63 ps, six gates 353 ps, clock-gate setup 72 ps
     - +563.7 ps (sign-off's worst path to the gate starts at ``u_core_reset.rst_q``)
     - One ``clk_core`` period from the bridge request to the gate. Far from limiting.
   * - crossing ``clk_core`` to ``clk_cfg``, setup SS
     - ``u_core_reset.rst_q`` to ``u_axil.rvalid_q``
     - reset flop 59 ps, reset fan-out tree 430 ps, response logic 320 ps
     - +343.7 ps
     - The core reset's buffer tree into the bridge. Next: a local copy of the reset for the bridge.
   * - crossing ``clk_cfg`` to ``clk_core``, hold FF
     - ``u_axil.wdata_q[28]`` to ``u_axil.core_wdata_q[28]``
     - clock-to-output and a short wire
     - +34.3 ps
     - The slack already allows 33 ps of inter-clock hold uncertainty for the 25 ps pin allowance.
   * - crossing ``clk_core`` to ``clk_cfg``, hold FF
     - ``u_axil.bridge_rdata_q[18]`` to ``u_axil.rdata_q[18]``
     - clock-to-output and a short wire
     - +16.5 ps
     - As above; the worst crossing. The pin allowance stays in force at any period.
   * - Gram, input setup SS
     - ``gram_valid`` to ``u_ingest.word_q[1]``
     - port buffer 34 ps, five gates of the word enable 340 ps, after 500 ps outside
     - +267.4 ps
     - The 500 ps budget. Next: register ``gram_valid`` before the enable logic.
   * - Gram, output setup SS
     - ``u_loader.read_bank_q[1]`` to ``gram_ready``
     - ready logic and the port buffer
     - +274.7 ps
     - The 500 ps budget.
   * - command and result, input setup SS
     - ``res_ready`` to ``u_rate.missing_q[0]``
     - port buffer and the result stream's advance logic
     - +186.7 ps
     - The 625 ps budget on ``res_ready``, which steers the packet state. Next: a skid register on the result port.
   * - command and result, output setup SS
     - ``u_core_reset.rst_q`` to ``cmd_ready``
     - reset fan-out tree and the ready gate
     - +184.2 ps
     - The reset tree on the way to ``cmd_ready``. Next: a registered ready with its own reset copy.
   * - AXI, input setup SS
     - ``axi_wvalid`` to ``u_axil.cfg_state_q[2]``
     - port buffer and the state decode
     - +886.8 ps in the flow's report (sign-off's worst path to that register starts at ``u_core_reset.rst_q``,
       +377.6 ps; its worst from an AXI input is +1,004 ps, ``axi_wdata[18]``)
     - The 1.25 ns budget on ``clk_cfg``, far from limiting.
   * - AXI, output setup SS
     - ``u_axil.cfg_state_q[0]`` to ``axi_wready``
     - clock-to-output, the ready gate and the port buffer
     - +982.2 ps
     - Registered output, far from limiting.
   * - port hold FF, each group
     - ``gram_data[26]`` to ``u_ingest.header_q[26]``; ``cmd_data[7]`` to ``u_seq.in_data_q[7]``; ``axi_wdata[20]`` to
       ``u_axil.wdata_q[20]``
     - port buffer and hold buffers
     - +25.9, +22.8, +8.5 ps
     - Inputs with no minimum delay; held by hold buffers.

The worst setup path, from the flow's report of the final database (slack 49.1 ps there, 56.5 ps in sign-off):

.. code-block:: text

   Startpoint: u_pivot.g_pipe[0].scaled_value_q[20]$_DFF_P_
   Endpoint: u_pivot.g_pipe[0].update_im_q[15]$_DFF_P_
    257.15  257.15   clock network delay (propagated)
     71.54  328.69 v u_pivot.g_pipe[0].scaled_value_q[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     79.66  593.34 v _069268_/Y (AO222x2_ASAP7_75t_R)
     42.22  635.57 ^ _074263_/CON (FAx1_ASAP7_75t_L)
     ...    (13 full adders)
     16.62 1094.66 ^ _085024_/Y (INVx2_ASAP7_75t_SL)
     ...    (prefix carry, 9 gates)
     55.24 1346.26 v _087591_/Y (XNOR2x2_ASAP7_75t_R)
     35.75 1382.01 v _089329_/Y (OR2x2_ASAP7_75t_R)
           1382.05   data arrival time
    219.61 1469.61   clock network delay (propagated)
    -38.00 1431.61   clock uncertainty
     15.59 1447.20   clock reconvergence pessimism
    -16.08 1431.12   library setup time
             49.07   slack (MET)

The worst hold path in both modes:

.. code-block:: text

   Startpoint: axi_wdata[20] (input port clocked by clk_cfg)
   Endpoint: u_axil.wdata_q[20]$_DFF_P_
    130.29  130.29   clock network delay (propagated)
      0.00  130.29 v input external delay
     12.47  144.25 v input4025/Y (BUFx3_ASAP7_75t_SL)
     24.45  168.70 v hold10173/Y (BUFx4_ASAP7_75t_R)
            168.73   data arrival time
    150.08  150.08   clock network delay (propagated)
      8.00  158.08   clock uncertainty
      4.25  162.34   library hold time
              6.39   slack (MET)

Not covered: the SRAMs' timing, power and IR drop rest on typical-only views and locked powers (estimates), and their
abstracts stand in for layout in DRC and LVS. The kit has no antenna rules and no LVS deck, so LVS traced the GDS's
metal to the cells' pins without extracting devices. The mutant proof is bounded (see its row and
scripts/mutant_proof/README.rst), so the mutant stays a survivor.
