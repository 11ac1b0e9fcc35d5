module lmus_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // the macro's view charges its clock pin on every edge, so the clock runs only in access cycles
  logic gated_clk;
  logic ce_late_q;

  // bad case: the gate opens a cycle after the access
  always_ff @(posedge clk)
    ce_late_q <= ce;

  lmus_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce_late_q),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
