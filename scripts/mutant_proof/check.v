module schedule_check (
  input clk,
  input core_rst_n
);

  // reset in the first cycle, free from the second on
  reg  started = 1'b0;
  wire core_rst = !started || !core_rst_n;

  always @(posedge clk)
    started <= 1'b1;

  wire [7:0] rules_original;
  wire [7:0] rules_mutant;

  schedule_miter u_miter (
    .clk            (clk),
    .core_rst       (core_rst),
    .rules_original (rules_original),
    .rules_mutant   (rules_mutant)
  );

  // the original keeps its own step rules, which its assertions check in every simulation
  always @(posedge clk)
    if (started && !core_rst) begin
      original: assume (&rules_original);
      mutant:   assert (&rules_mutant);
    end

endmodule
