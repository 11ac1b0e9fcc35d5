// two registers with a clock gate, port, hold and tie cells, and spare_buffer_0, which no kind of the breakdown takes
module lmus(clk_core, scan_en, data_in, data_out);
  input clk_core;
  input scan_en;
  input data_in;
  output data_out;
  wire clock_root, gated_clock, enable, data_buffered, d0, q0, q1, hold_out, spare_out;
  BUFx4_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core), .Y(clock_root));
  ICGx1_ASAP7_75t_R \u_core.u_gate.u_cell  (.CLK(clock_root), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  TIEHIx1_ASAP7_75t_L _000002_ (.H(enable));
  BUFx2_ASAP7_75t_L input1 (.A(data_in), .Y(data_buffered));
  AND2x2_ASAP7_75t_R _000001_ (.A(data_buffered), .B(q1), .Y(d0));
  SDFHx1_ASAP7_75t_L \u_core.data_q[0]$_DFF_P_  (.CLK(gated_clock), .D(d0), .SE(scan_en), .SI(data_buffered), .QN(q0));
  BUFx2_ASAP7_75t_R hold1 (.A(q0), .Y(hold_out));
  SDFHx1_ASAP7_75t_L \u_core.data_q[1]$_DFF_P_  (.CLK(clock_root), .D(q0), .SE(scan_en), .SI(hold_out), .QN(q1));
  BUFx2_ASAP7_75t_L spare_buffer_0 (.A(q1), .Y(spare_out));
  BUFx2_ASAP7_75t_L output2 (.A(spare_out), .Y(data_out));
endmodule
