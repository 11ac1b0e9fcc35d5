// Two copies of the core's netlist: the first with the mutant off, the second with it on from cycle ARM, which
// the first check found to be the first cycle in which the mutated value can differ. Every input is shared and
// free in every cycle, the core reset is asserted in the first cycle, and the outputs must be equal in every cycle.
// In cycle ARM both copies' data registers hold one shared free value each, in place of the values they computed.
module equivalence (
  input clk,
  input core_rst_n
);

  reg started = 1'b0;
  wire core_rst = !started || !core_rst_n;

  always @(posedge clk)
    started <= 1'b1;

  reg [7:0] cycle = 8'd0;

  always @(posedge clk)
    if (cycle != 8'd255)
      cycle <= cycle + 8'd1;

  wire         cmd_valid;
  wire [63:0]  cmd_data;
  wire [15:0]  half_valid;
  wire [15:0]  half_complete;
  wire [255:0] half_tag;
  wire         newest_valid;
  wire [15:0]  newest_slot;
  wire         hold_valid;
  wire [15:0]  hold_slot;
  wire [1:0]   set_busy;
  wire         pt_we;
  wire [3:0]   pt_addr;
  wire [31:0]  pt_wdata;
  wire [3:0]   pt_wstrb;
  wire         wr_valid;
  wire [2:0]   wr_bank;
  wire [7:0]   wr_addr;
  wire [63:0]  wr_data;
  wire [511:0] bank_rdata;
  wire [`DATA-1:0] cut_value;
  wire cut = cycle == `ARM - 1;
  wire [`WIDTH-1:0] observed_original;
  wire [`WIDTH-1:0] observed_mutant;

  // the sequencer as written
  core_gates u_original (
    .clk_core      (clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .armed         (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .half_valid    (half_valid),
    .half_complete (half_complete),
    .half_tag      (half_tag),
    .newest_valid  (newest_valid),
    .newest_slot   (newest_slot),
    .hold_valid    (hold_valid),
    .hold_slot     (hold_slot),
    .set_busy      (set_busy),
    .pt_we         (pt_we),
    .pt_addr       (pt_addr),
    .pt_wdata      (pt_wdata),
    .pt_wstrb      (pt_wstrb),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bank_rdata    (bank_rdata),
    .observed      (observed_original),
    .differs       (),
    .cut           (cut),
    .cut_value     (cut_value)
  );

  // the mutant, on from cycle ARM
  core_gates u_mutant (
    .clk_core      (clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .armed         (cycle >= `ARM),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .half_valid    (half_valid),
    .half_complete (half_complete),
    .half_tag      (half_tag),
    .newest_valid  (newest_valid),
    .newest_slot   (newest_slot),
    .hold_valid    (hold_valid),
    .hold_slot     (hold_slot),
    .set_busy      (set_busy),
    .pt_we         (pt_we),
    .pt_addr       (pt_addr),
    .pt_wdata      (pt_wdata),
    .pt_wstrb      (pt_wstrb),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bank_rdata    (bank_rdata),
    .observed      (observed_mutant),
    .differs       (),
    .cut           (cut),
    .cut_value     (cut_value)
  );

  // in every cycle, the reset cycle included
  always @*
    equal: assert (observed_original == observed_mutant);

endmodule
