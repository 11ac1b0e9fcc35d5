module lmus_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync_q;
  logic rst_q;

  // no reset on either stage, the scan flops have none
  always_ff @(posedge clk) begin
    sync_q <= ~rst_n;
    rst_q  <= sync_q;
  end

  assign rst = rst_q;

endmodule
