Power and area of release 1.0 by kind, unit and clock gate
==========================================================

Release 1.0 places 58,782 cells in 9,135 um2 and draws 49.1 mW at the workload (runs/06-release-1.0.rst). This record
splits those figures by the kind of cell, by top-level unit and by clock gate. Everything below was read from the
release build of commit a055338: its final database (``final/lmus.odb``), its clock-tree, routing, ECO and final
databases for the stage that added each hold buffer, its final netlist (``final/lmus.v``), and the sign-off's power
table (``power/instances.tsv``), activity (``activity/activity.tcl``) and report (``report.json``). The three reports
ran on that build folder (``RELEASE`` below) through the targets of ``scripts/reports.mk``::

   make breakdown power-by-unit clock-gating BUILD=RELEASE/flow SIGNOFF_RESULTS=RELEASE/signoff/lmus

These run ``scripts/breakdown.tcl`` in the router, ``scripts/power_by_unit.py`` and ``scripts/clock_gating.py``, and
each ended with its PASS line::

   breakdown: PASS, 405581 instances in 11 kinds, 58782 placed cells, 9134.982 um2
   power-by-unit: PASS, 49.1174 mW in 405581 instances, within 0.1% of the sign-off
   clock-gating: PASS, 440 clock gates, 9163 of 9935 registers gated (92.23%)

Cells and area
--------------

Every instance of the final database falls into exactly one kind, by its name and its cell. The kinds of the router's
own cells were read from the names in the database (``rebuffer``, ``remap``, ``load_slew``, ``clkbuf``,
``clk_cfg_delay``, ``scan_out_buffer``), and an instance that no kind takes stops the report. Placed cells are counted
as the sign-off counts them, cells in rows with a signal pin, so fill, taps and the memories stand apart. The breakdown
gives 58,782 placed cells and 9,134.982 um2, the sign-off's ``placed_cells`` and ``cell_area_um2`` exactly.

.. list-table:: Instances of the final database by kind (``breakdown.tsv``)
   :header-rows: 1
   :widths: 18 34 12 12 12 12

   * - kind
     - part
     - cells
     - area, um2
     - share of placed cells, %
     - share of cell area, %
   * - memories
     - SRAM macros
     - 9
     - 5,969.0
     -
     -
   * - fill
     - fill cells
     - 342,847
     - 9,743.2
     -
     -
   * - taps
     - well taps
     - 1,095
     - 31.9
     -
     -
   * - taps
     - row-end taps
     - 2,848
     - 83.0
     -
     -
   * - tie cells
     - tie cells
     - 18
     - 0.8
     - 0.03
     - 0.01
   * - clock gates
     - clock gates
     - 440
     - 165.2
     - 0.75
     - 1.81
   * - port buffers
     - input buffers
     - 275
     - 23.2
     - 0.47
     - 0.25
   * - port buffers
     - output buffers
     - 125
     - 10.8
     - 0.21
     - 0.12
   * - hold buffers
     - hold buffers
     - 5,015
     - 396.8
     - 8.53
     - 4.34
   * - timing repair
     - buffers and inverters (rebuffer)
     - 3,424
     - 248.2
     - 5.82
     - 2.72
   * - timing repair
     - slew buffers (load_slew)
     - 20
     - 1.7
     - 0.03
     - 0.02
   * - timing repair
     - rebuilt logic (remap)
     - 1,997
     - 206.2
     - 3.40
     - 2.26
   * - clock buffers
     - memory clock buffers (clkbuf_macro)
     - 9
     - 1.3
     - 0.02
     - 0.01
   * - clock buffers
     - tree buffers (clkbuf)
     - 520
     - 95.4
     - 0.88
     - 1.04
   * - clock buffers
     - clk_cfg delay buffers
     - 7
     - 0.5
     - 0.01
     - 0.01
   * - scan-out buffers
     - scan-out buffers
     - 7
     - 0.7
     - 0.01
     - 0.01
   * - synthesized logic
     - registers
     - 9,935
     - 3,622.1
     - 16.90
     - 39.65
   * - synthesized logic
     - combinational
     - 36,990
     - 4,362.1
     - 62.93
     - 47.75
   * - placed cells
     - every kind but memories, taps and fill
     - 58,782
     - 9,135.0
     - 100.00
     - 100.00


Synthesized logic is every instance that the synthesized netlist names and that layout kept, the clock gates, tie cells
and memories aside. Of the 49,225 cells of synthesis, 47,376 are still there (46,925 of them in this kind, 440 clock
gates, 2 tie cells and 9 memories). Timing repair rebuilt the other 1,849 into the ``remap`` logic or removed them. The
18 tie cells are the 2 of synthesis and 16 that placement added where one tie cell drove too many pins.

Registers and clock gates carry their unit in their names. The combinational cells of synthesis carry none, so each is
given the unit of the registers, clock gates and memories that its output reaches through combinational cells and
buffers. A cell that reaches more than one unit is counted under "several units". The router's database and the final
netlist give the same split. 16 synthesized buffers drive nothing, and the tie cells that feed them drive nothing else.

.. list-table:: Synthesized logic and clock gates by unit (``units.tsv``)
   :header-rows: 1

   * - unit
     - registers
     - combinational cells
     - clock gates
     - area, um2
   * - ``u_ingest``
     - 735
     - 689
     - 22
     - 350.3
   * - ``u_loader``
     - 149
     - 570
     - 5
     - 122.0
   * - ``u_regfile``
     - 2,304
     - 2,941
     - 256
     - 1,342.8
   * - ``g_lane[0]``
     - 277
     - 4,925
     - 3
     - 741.1
   * - ``g_lane[1]``
     - 277
     - 4,955
     - 3
     - 740.9
   * - ``u_pivot``
     - 3,074
     - 12,923
     - 75
     - 2,674.4
   * - ``u_seq``
     - 1,793
     - 5,373
     - 29
     - 1,203.3
   * - ``u_rate``
     - 1,116
     - 3,139
     - 42
     - 761.4
   * - ``u_axil``
     - 206
     - 618
     - 5
     - 147.0
   * - ``g_bank[*]``
     - 0
     - 176
     - 0
     - 19.0
   * - ``u_core_reset``
     - 2
     - 2
     - 0
     - 0.8
   * - ``u_cfg_reset``
     - 2
     - 2
     - 0
     - 0.8
   * - several units
     - 0
     - 579
     - 0
     - 40.4
   * - output ports
     - 0
     - 82
     - 0
     - 4.0
   * - no load
     - 0
     - 16
     - 0
     - 1.2


Hold buffers
------------

Hold repair added 5,015 buffers, 8.5% of the placed cells. A hold buffer is counted as a scan hop when its chain of hold
buffers ends at the scan input (SI) of a register, as a port hold buffer when the chain starts at an input port or its
port buffer or ends at an output port, and as functional otherwise. The stage is the first of the clock-tree, routing,
ECO and final databases that holds the buffer's name. No buffer was removed in a later stage, and the ECO stage added
none, since it passed the routed database on unchanged.

.. list-table:: Hold buffers by cause and stage (``hold_buffers.tsv``, ``power_hold_buffers.tsv``)
   :header-rows: 1

   * - cause
     - clock tree
     - routing
     - ECO
     - cells
     - area, um2
     - power, uW
   * - scan hops
     - 2,230
     - 780
     - 0
     - 3,010
     - 227.2
     - 21.1
   * - ports
     - 628
     - 111
     - 0
     - 739
     - 67.3
     - 0.2
   * - functional
     - 827
     - 439
     - 0
     - 1,266
     - 102.3
     - 15.5
   * - all
     - 3,685
     - 1,330
     - 0
     - 5,015
     - 396.8
     - 36.7


The clock-tree stage added its 3,685 in two steps, 39 during its setup repair and 3,646 in the ``func`` pass of its hold
repair. Routing added 1,330, 31 during its setup repair, 1,167 in the ``func`` pass and 132 in the pass with the scan
enable free, which found no violation and padded endpoints that met hold narrowly. The clock-tree log gives the two
passes::

   clock: 3646 cells added by hold repair in func
   clock: 0 cells added by hold repair for shift

Scan hops take 3,010 of the buffers, 60%. The ``func`` pass pads them too, because the SI pin's hold check in the kit's
Liberty carries no condition on SE. The hops need the same padding in ``shift``, which times that check on the same
clock tree. 40 of the 3,010 lie on chains from a scan input port, and 14 on chains that also feed logic. The port hold
buffers include 332 that sit between an input port and its port buffer.

Power
-----

The power table holds internal, switching and leakage power for every instance and sums to 27.617 mW. The sign-off adds
the memories' stated powers from the limits file (``power.macro_mw`` in ``signoff/lmus.limits.toml``, 2.5 mW for each
bank and 1.5 mW for the table), 21.5 mW in all, and so reaches 49.117 mW. The groups below reproduce the sign-off's
split exactly: the clock tree with the clock gates (2.193 mW), the registers (1.977 mW), the memories (42.050 mW) and
the rest, which the sign-off calls combinational (2.897 mW).

.. list-table:: Power at the workload by group, mW (``power_by_group.tsv``)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - stated in the limits file
     - total
     - share, %
   * - memories
     - 9
     - 19.368
     - 0.021
     - 1.160
     - 21.50
     - 42.050
     - 85.61
   * - clock tree and clock gates
     - 976
     - 0.938
     - 1.247
     - 0.009
     - 0
     - 2.193
     - 4.47
   * - sequential
     - 9,935
     - 1.799
     - 0.150
     - 0.029
     - 0
     - 1.977
     - 4.03
   * - combinational
     - 42,456
     - 1.048
     - 1.758
     - 0.050
     - 0
     - 2.856
     - 5.81
   * - hold buffers
     - 5,015
     - 0.024
     - 0.012
     - 0.001
     - 0
     - 0.037
     - 0.07
   * - port buffers
     - 400
     - 0.000
     - 0.001
     - 0.004
     - 0
     - 0.005
     - 0.01
   * - taps and fill
     - 346,790
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
     - 0.00
   * - total
     - 405,581
     - 23.177
     - 3.188
     - 1.252
     - 21.50
     - 49.117
     - 100.00

.. list-table:: Power at the workload by unit, mW (``power_by_unit.tsv``)
   :header-rows: 1

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - stated in the limits file
     - total
     - share, %
   * - ``u_ingest``
     - 2,539
     - 0.088
     - 0.023
     - 0.005
     - 0
     - 0.115
     - 0.23
   * - ``u_loader``
     - 796
     - 0.095
     - 0.056
     - 0.001
     - 0
     - 0.152
     - 0.31
   * - ``u_regfile``
     - 6,284
     - 0.714
     - 0.515
     - 0.012
     - 0
     - 1.240
     - 2.52
   * - ``g_lane[0]``
     - 5,785
     - 0.369
     - 0.377
     - 0.008
     - 0
     - 0.754
     - 1.54
   * - ``g_lane[1]``
     - 5,835
     - 0.337
     - 0.363
     - 0.008
     - 0
     - 0.708
     - 1.44
   * - ``u_pivot``
     - 19,762
     - 1.137
     - 0.908
     - 0.029
     - 0
     - 2.074
     - 4.22
   * - ``u_seq``
     - 8,822
     - 0.580
     - 0.176
     - 0.012
     - 0
     - 0.768
     - 1.56
   * - ``u_rate``
     - 4,932
     - 2.315
     - 0.111
     - 0.135
     - 1.50
     - 4.061
     - 8.27
   * - ``u_axil``
     - 1,345
     - 0.023
     - 0.004
     - 0.003
     - 0
     - 0.030
     - 0.06
   * - ``g_bank[*]``
     - 969
     - 17.241
     - 0.115
     - 1.034
     - 20.00
     - 38.390
     - 78.16
   * - ``u_core_reset``
     - 6
     - 0.002
     - 0.000
     - 0.000
     - 0
     - 0.002
     - 0.00
   * - ``u_cfg_reset``
     - 8
     - 0.001
     - 0.000
     - 0.000
     - 0
     - 0.001
     - 0.00
   * - top: several units
     - 1,404
     - 0.276
     - 0.539
     - 0.003
     - 0
     - 0.818
     - 1.66
   * - top: output ports
     - 277
     - 0.000
     - 0.001
     - 0.003
     - 0
     - 0.004
     - 0.01
   * - top: no load
     - 27
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
     - 0.00
   * - top: taps and fill
     - 346,790
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
     - 0.00


The unit of a cell without hierarchy is found as for the area above, so the clock tree's leaf buffers count with the
unit they clock. 1,404 cells (0.818 mW) reach more than one unit and stay under "top". Most of that power is in the 78
upper buffers of the clock trees (0.651 mW), and most of the cells are 520 repair buffers and 579 synthesized cells. The
277 cells under "output ports" are the output buffers and the logic that reaches outputs alone.

Clock gating
------------

Every register's clock was traced back through buffers and inverters to a clock gate or to a clock port, on the final
netlist. No gate sits behind another. The enable duty of a gate is its GCLK toggle rate over its CLK toggle rate at the
workload. Four gates, ``u_pivot.g_buffer_context[*].g_buffer_parity[*].g_buffer_position[7].u_scale_gate``, clock no
register, since synthesis removed the registers behind them, and their GCLK output is left open. The gates of
``u_ingest``, of ``u_axil`` but ``u_results_gate``, and of the sequencer's tables (``u_seq.g_table``) never open in the
sign-off's power window of the workload.

.. list-table:: Registers behind a clock gate (``coverage.tsv``)
   :header-rows: 1

   * - clock
     - registers
     - behind a gate
     - on the free-running clock
     - coverage, %
   * - ``clk_cfg``
     - 89
     - 81
     - 8
     - 91.01
   * - ``clk_core``
     - 9,846
     - 9,082
     - 764
     - 92.24
   * - total
     - 9,935
     - 9,163
     - 772
     - 92.23

.. list-table:: Clock gates by RTL instance, duty lowest / median / highest (``clock_gates.tsv``)
   :header-rows: 1
   :widths: 44 10 7 9 18 12

   * - gate (generate indices as ``*``)
     - clock
     - gates
     - registers
     - enable duty, %
     - gates and their registers, uW
   * - ``u_regfile.g_context[*].g_entry[*].g_pair.g_quarter[*].u_gate``
     - ``clk_core``
     - 224
     - 2,016
     - 1.62 / 2.00 / 2.43
     - 331.4
   * - ``u_pivot.g_buffer_context[*].g_buffer_parity[*].g_buffer_position[*].u_column_gate``
     - ``clk_core``
     - 32
     - 1,152
     - 0.72 / 1.11 / 1.45
     - 150.2
   * - ``u_pivot.g_buffer_context[*].g_buffer_parity[*].g_buffer_position[*].u_scale_gate``
     - ``clk_core``
     - 32
     - 1,008
     - 0.72 / 1.11 / 1.45
     - 81.2
   * - ``u_regfile.g_context[*].g_entry[*].g_diag.g_quarter[*].u_gate``
     - ``clk_core``
     - 32
     - 288
     - 2.39 / 2.80 / 3.17
     - 52.3
   * - ``u_ingest.g_half[*].u_gate``
     - ``clk_core``
     - 16
     - 256
     - 0.00 / 0.00 / 0.00
     - 10.3
   * - ``u_rate.g_set[*].g_position[*].u_order_gate``
     - ``clk_core``
     - 16
     - 384
     - 0.67 / 0.70 / 0.70
     - 18.4
   * - ``u_rate.g_set[*].g_position[*].u_sum_gate``
     - ``clk_core``
     - 16
     - 208
     - 0.69 / 0.70 / 0.70
     - 12.1
   * - ``u_seq.g_table[*].u_gate``
     - ``clk_core``
     - 16
     - 512
     - 0.00 / 0.00 / 0.00
     - 9.4
   * - ``u_seq.g_entry[*].u_gate``
     - ``clk_core``
     - 4
     - 520
     - 0.03 / 0.03 / 0.04
     - 4.1
   * - ``g_lane[*].u_lane.u_operand_gate``
     - ``clk_core``
     - 2
     - 228
     - 36.71 / 39.20 / 41.69
     - 160.0
   * - ``g_lane[*].u_lane.u_product_gate``
     - ``clk_core``
     - 2
     - 236
     - 36.72 / 39.21 / 41.70
     - 170.5
   * - ``g_lane[*].u_lane.u_result_gate``
     - ``clk_core``
     - 2
     - 84
     - 36.73 / 39.22 / 41.70
     - 74.0
   * - ``u_ingest.g_entry[*].u_gate``
     - ``clk_core``
     - 2
     - 256
     - 0.00 / 0.00 / 0.00
     - 2.9
   * - ``u_pivot.g_pipe[*].u_pick_gate``
     - ``clk_core``
     - 2
     - 90
     - 14.94 / 17.44 / 19.93
     - 34.2
   * - ``u_pivot.g_pipe[*].u_product_gate``
     - ``clk_core``
     - 2
     - 238
     - 14.94 / 17.44 / 19.93
     - 83.6
   * - ``u_pivot.g_pipe[*].u_scaled_gate``
     - ``clk_core``
     - 2
     - 152
     - 14.94 / 17.44 / 19.93
     - 59.0
   * - ``u_pivot.g_pipe[*].u_update_gate``
     - ``clk_core``
     - 2
     - 120
     - 14.94 / 17.44 / 19.93
     - 34.9
   * - ``u_rate.g_set[*].u_meta_gate``
     - ``clk_core``
     - 2
     - 196
     - 0.07 / 0.07 / 0.08
     - 2.9
   * - ``u_seq.g_context[*].u_s2_gate``
     - ``clk_core``
     - 2
     - 34
     - 0.62 / 0.62 / 0.62
     - 1.1
   * - ``u_seq.g_set[*].u_slot_gate``
     - ``clk_core``
     - 2
     - 32
     - 0.07 / 0.07 / 0.08
     - 0.7
   * - ``u_axil.u_answer_gate``
     - ``clk_core``
     - 1
     - 32
     - 0.00
     - 1.2
   * - ``u_axil.u_core_gate``
     - ``clk_core``
     - 1
     - 47
     - 0.00
     - 1.2
   * - ``u_axil.u_request_gate``
     - ``clk_cfg``
     - 1
     - 47
     - 0.00
     - 0.6
   * - ``u_axil.u_response_gate``
     - ``clk_cfg``
     - 1
     - 34
     - 0.00
     - 0.6
   * - ``u_axil.u_results_gate``
     - ``clk_core``
     - 1
     - 32
     - 0.16
     - 0.7
   * - ``u_ingest.u_header_gate``
     - ``clk_core``
     - 1
     - 56
     - 0.00
     - 1.3
   * - ``u_ingest.u_newest_gate``
     - ``clk_core``
     - 1
     - 17
     - 0.00
     - 0.4
   * - ``u_ingest.u_tag_gate``
     - ``clk_core``
     - 1
     - 17
     - 0.00
     - 0.3
   * - ``u_ingest.u_word_gate``
     - ``clk_core``
     - 1
     - 76
     - 0.00
     - 1.3
   * - ``u_loader.u_data_gate``
     - ``clk_core``
     - 1
     - 42
     - 45.85
     - 38.4
   * - ``u_loader.u_read_gate``
     - ``clk_core``
     - 1
     - 22
     - 45.83
     - 18.8
   * - ``u_loader.u_return_gate``
     - ``clk_core``
     - 1
     - 14
     - 45.84
     - 14.1
   * - ``u_loader.u_s2_gate``
     - ``clk_core``
     - 1
     - 18
     - 1.24
     - 2.2
   * - ``u_loader.u_setup_gate``
     - ``clk_core``
     - 1
     - 41
     - 1.24
     - 1.9
   * - ``u_pivot.u_half_gate``
     - ``clk_core``
     - 1
     - 43
     - 9.97
     - 10.2
   * - ``u_pivot.u_mantissa_gate``
     - ``clk_core``
     - 1
     - 23
     - 9.98
     - 6.1
   * - ``u_pivot.u_winner_gate``
     - ``clk_core``
     - 1
     - 43
     - 9.97
     - 9.4
   * - ``u_rate.u_log_gate``
     - ``clk_core``
     - 1
     - 37
     - 9.98
     - 8.2
   * - ``u_rate.u_metric_gate``
     - ``clk_core``
     - 1
     - 20
     - 1.41
     - 0.9
   * - ``u_rate.u_pivot_gate``
     - ``clk_core``
     - 1
     - 45
     - 9.98
     - 8.9
   * - ``u_rate.u_product_gate``
     - ``clk_core``
     - 1
     - 29
     - 1.25
     - 1.3
   * - ``u_rate.u_rate_gate``
     - ``clk_core``
     - 1
     - 20
     - 9.98
     - 6.0
   * - ``u_rate.u_result_gate``
     - ``clk_core``
     - 1
     - 64
     - 0.94
     - 1.6
   * - ``u_rate.u_table_gate``
     - ``clk_core``
     - 1
     - 39
     - 9.98
     - 8.3
   * - ``u_rate.u_weight_gate``
     - ``clk_core``
     - 1
     - 29
     - 1.25
     - 1.4
   * - ``u_seq.u_grp_gate``
     - ``clk_core``
     - 1
     - 99
     - 0.15
     - 1.6
   * - ``u_seq.u_in_gate``
     - ``clk_core``
     - 1
     - 64
     - 0.13
     - 0.8
   * - ``u_seq.u_last_gate``
     - ``clk_core``
     - 1
     - 17
     - 0.13
     - 0.4
   * - ``u_seq.u_load_gate``
     - ``clk_core``
     - 1
     - 41
     - 1.24
     - 1.8
   * - ``u_seq.u_piv_gate``
     - ``clk_core``
     - 1
     - 45
     - 9.97
     - 8.6


The 772 registers on a free-running clock draw 0.797 mW, 40% of the registers' power, at 1.03 uW each. The 7,642
registers behind gates with an enable duty under 5% draw 0.064 uW each. Both figures come from the power table and the
traced clocks. The largest free-running groups rarely change: their Q toggles in 0 to 5% of the cycles,
``u_seq.issue_pair_q`` aside. D and Q toggle at nearly the same rate in every group, so these registers load a new value
in few of the cycles that clock them.

.. list-table:: The 30 largest register groups on a free-running clock (``ungated_registers.tsv``)
   :header-rows: 1
   :widths: 44 12 8 12 12 12

   * - register
     - clock
     - flops
     - D toggles per cycle
     - Q toggles per cycle
     - power, uW
   * - ``u_seq.class_q``
     - ``clk_core``
     - 112
     - 0.0184
     - 0.0184
     - 114.7
   * - ``u_seq.issued_q``
     - ``clk_core``
     - 56
     - 0.0280
     - 0.0280
     - 58.4
   * - ``u_seq.pending_q``
     - ``clk_core``
     - 56
     - 0.0280
     - 0.0280
     - 58.0
   * - ``u_seq.todo_q``
     - ``clk_core``
     - 56
     - 0.0280
     - 0.0280
     - 57.4
   * - ``u_seq.table_wdata_q``
     - ``clk_core``
     - 32
     - 0.0000
     - 0.0000
     - 32.1
   * - ``u_pivot.error_q``
     - ``clk_core``
     - 19
     - 0.0457
     - 0.0457
     - 19.5
   * - ``u_pivot.second_quotient_q``
     - ``clk_core``
     - 19
     - 0.0415
     - 0.0415
     - 19.2
   * - ``u_pivot.first_quotient_q``
     - ``clk_core``
     - 18
     - 0.0483
     - 0.0483
     - 18.3
   * - ``u_pivot.seed_x_q``
     - ``clk_core``
     - 18
     - 0.0391
     - 0.0391
     - 18.9
   * - ``u_pivot.error_seed_q``
     - ``clk_core``
     - 17
     - 0.0462
     - 0.0462
     - 17.3
   * - ``u_pivot.first_seed_q``
     - ``clk_core``
     - 17
     - 0.0462
     - 0.0462
     - 17.1
   * - ``u_pivot.seed_q``
     - ``clk_core``
     - 17
     - 0.0462
     - 0.0462
     - 17.2
   * - ``u_ingest.half_complete_q``
     - ``clk_core``
     - 16
     - 0.0000
     - 0.0000
     - 16.1
   * - ``u_ingest.half_valid_q``
     - ``clk_core``
     - 16
     - 0.0000
     - 0.0000
     - 16.1
   * - ``u_pivot.captured_q``
     - ``clk_core``
     - 16
     - 0.0436
     - 0.0436
     - 16.2
   * - ``u_pivot.picked_q``
     - ``clk_core``
     - 16
     - 0.0436
     - 0.0436
     - 16.4
   * - ``u_seq.remain_q``
     - ``clk_core``
     - 16
     - 0.0124
     - 0.0124
     - 15.2
   * - ``u_seq.issue_pair_q``
     - ``clk_core``
     - 10
     - 0.2099
     - 0.2099
     - 16.0
   * - ``u_ingest.word_q``
     - ``clk_core``
     - 7
     - 0.0000
     - 0.0000
     - 7.0
   * - ``u_ingest.beats_q``
     - ``clk_core``
     - 6
     - 0.0000
     - 0.0000
     - 6.0
   * - ``u_pivot.pivot_q``
     - ``clk_core``
     - 6
     - 0.0276
     - 0.0276
     - 5.8
   * - ``u_seq.context_sub_q``
     - ``clk_core``
     - 6
     - 0.0031
     - 0.0031
     - 5.7
   * - ``u_seq.state_q``
     - ``clk_core``
     - 6
     - 0.0166
     - 0.0166
     - 5.9
   * - ``u_seq.step_q``
     - ``clk_core``
     - 6
     - 0.0291
     - 0.0291
     - 5.9
   * - ``u_pivot.error_shift_q``
     - ``clk_core``
     - 5
     - 0.0323
     - 0.0323
     - 5.0
   * - ``u_pivot.first_shift_q``
     - ``clk_core``
     - 5
     - 0.0323
     - 0.0323
     - 5.1
   * - ``u_pivot.second_shift_q``
     - ``clk_core``
     - 5
     - 0.0323
     - 0.0323
     - 5.1
   * - ``u_pivot.seed_shift_q``
     - ``clk_core``
     - 5
     - 0.0323
     - 0.0323
     - 5.0
   * - ``u_axil.status_q``
     - ``clk_core``
     - 4
     - 0.0000
     - 0.0000
     - 4.0
   * - ``u_rate.end_missing_q``
     - ``clk_core``
     - 4
     - 0.0000
     - 0.0000
     - 4.0


Expected gains
--------------

The estimates below take every figure from the tables above or the files they name. None was run.

Memory clock gates. The views' clock pins charge 1.345 pJ at each edge (``macro0.lib`` and ``macro1.lib`` of the power
run), 2.152 mW a memory at 1.6e9 edges per second, whatever ``ce_in`` is. With its clock gated on the cycles that access
it, a memory would draw that power only for the share of cycles in which ``ce_in`` is high, its duty in
``activity.tcl``. Leakage (0.129 mW a memory) and the stated powers of the limits file stay.

.. list-table:: Memory clock pins at the workload, mW (``activity.tcl``, ``instances.tsv``)
   :header-rows: 1
   :widths: 30 14 12 14 14 14

   * - memory
     - ``ce_in`` toggles, million per s
     - ``ce_in`` duty, %
     - clock pin now
     - clock pin gated
     - saving
   * - ``g_bank[0].u_bank.u_macro``
     - 2.39
     - 5.52
     - 2.152
     - 0.119
     - 2.033
   * - ``g_bank[1].u_bank.u_macro``
     - 2.44
     - 5.63
     - 2.152
     - 0.121
     - 2.031
   * - ``g_bank[2].u_bank.u_macro``
     - 2.50
     - 5.78
     - 2.152
     - 0.124
     - 2.028
   * - ``g_bank[3].u_bank.u_macro``
     - 2.50
     - 5.78
     - 2.152
     - 0.124
     - 2.028
   * - ``g_bank[4].u_bank.u_macro``
     - 2.50
     - 5.78
     - 2.152
     - 0.124
     - 2.028
   * - ``g_bank[5].u_bank.u_macro``
     - 2.50
     - 5.78
     - 2.152
     - 0.124
     - 2.028
   * - ``g_bank[6].u_bank.u_macro``
     - 2.50
     - 5.78
     - 2.152
     - 0.124
     - 2.028
   * - ``g_bank[7].u_bank.u_macro``
     - 2.50
     - 5.78
     - 2.152
     - 0.124
     - 2.028
   * - ``u_rate.u_table.u_macro``
     - 2.50
     - 1.25
     - 2.152
     - 0.027
     - 2.125
   * - all nine
     -
     -
     - 19.368
     - 1.013
     - 18.355


The nine gates would save about 18.4 mW, taking the total from 49.1 to about 30.8 mW. A clock gate whose enable is
almost never high draws 0.3 to 1.3 uW in the power table, so nine gates cost about 0.01 mW. That cost falls outside the
macros, where release 1.0 draws 7.068 mW against a release 1.1 limit of 7.07 mW (Power section of the specification),
which leaves 2 uW. The nine ``clkbuf_macro`` buffers that drive the memories' clock pins draw 0.111 mW between them.
Where a gate drives a memory's clock pin in place of its buffer, or sits ahead of it, that switching also falls to the
access cycles, which more than pays for the nine gates. The specification gives the access shares as 5.3% for a bank and
2.3% for the table, over the bench runs. The duties above are for the sign-off's power window of the workload alone, 5.5
to 5.8% for the banks and 1.25% for the table.

Scan-hop hold buffers. Taking out the 3,010 scan-hop hold buffers would save 3,010 placed cells and 227.2 um2, and only
21 uW. That would bring the placed cells from 58,782 to 55,772, against the release 1.1 limit of 55,500. It needs scan
chains whose hops meet hold without padding, since ``shift`` needs the buffers as well (see Hold buffers above). The 14
buffers on chains that also feed logic may have to stay.

Register groups worth gating. A group of registers that changes in under 5% of the cycles would, behind a gate, draw
about what the gated registers draw now, 0.064 uW a register, plus a gate of about 0.4 uW (the median of the
``ICGx2_ASAP7_75t_L`` gates). The 17 such groups of 8 registers or more (the first 17 rows of the table above, 517
registers, 0.528 mW) would then save about 0.49 mW. All 35 such groups of 4 registers or more would save about 0.56 mW.
These are upper bounds, since they leave out the enable logic and assume an enable no wider than the Q toggle rate.

Not covered
-----------

The activity comes from a run without cell delays, so glitch power is left out, as the sign-off notes. The memories'
power rests on their typical-only views and the stated powers, so the memory figures are estimates. The expected gains
were not tried on a layout or in a sign-off run. The ``ce_in`` duty stands for the share of access cycles because the
run has no cell delays, so ``ce_in`` changes only at clock edges. The unit of a cell without hierarchy follows its
fan-out, so logic that only forwards data from one unit to another is charged to the receiving unit.

Each gate's own enable duty, 440 rows, is in ``clock_gates.tsv`` of ``make clock-gating``.
