// One copy of the core's netlist with the mutant on from the start. The check fails in the first cycle in which the
// mutated value differs from the value as written; before that cycle the mutant acts as the sequencer as written.
module first_action (
  input clk,
  input core_rst_n
);

  reg started = 1'b0;
  wire core_rst = !started || !core_rst_n;
  wire differs;

  always @(posedge clk)
    started <= 1'b1;

  // every other input is left open, and so free in every cycle
  core_gates u_core (
    .clk_core (clk),
    .core_rst (core_rst),
    .scan_en  (1'b0),
    .armed    (1'b1),
    .observed (),
    .differs  (differs)
  );

  // in every cycle, the reset cycle included
  always @*
    same: assert (!differs);

endmodule
