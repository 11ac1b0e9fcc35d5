module lmus #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [127:0] gram_data,
  input  logic         gram_last,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // one lane issues a pivot column of seven entries too late for the step's column window
  if (LANES < 2 || LANES > 3) begin : g_lanes_out_of_range
    $fatal(1, "lmus: LANES is %0d, but the 16-cycle step needs 2 or 3 lanes", LANES);
  end

  // resets
  logic core_rst;
  logic cfg_rst;

  lmus_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  lmus_reset_sync u_cfg_reset (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (cfg_rst)
  );

  // ingest
  logic         ingest_gram_ready;
  logic [15:0]  half_valid;
  logic [15:0]  half_complete;
  logic [255:0] half_tag;
  logic [15:0]  half_retired;
  logic         newest_valid;
  logic [15:0]  newest_slot;
  logic         newest_retired;
  logic         hold_retired;
  logic         now_valid;
  logic [15:0]  now_slot;
  logic         now_step;
  logic         seen_valid;
  logic [15:0]  seen_slot;
  logic         hold_valid;
  logic [15:0]  hold_slot;
  logic         release_ok;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [63:0]  wr_data;
  logic         wr_ready;
  logic         ev_bad_header;

  lmus_ingest u_ingest (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .gram_valid     (gram_valid),
    .gram_ready     (ingest_gram_ready),
    .gram_data      (gram_data),
    .gram_last      (gram_last),
    .half_valid     (half_valid),
    .half_complete  (half_complete),
    .half_tag       (half_tag),
    .half_retired   (half_retired),
    .newest_valid   (newest_valid),
    .newest_slot    (newest_slot),
    .newest_retired (newest_retired),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot),
    .hold_retired   (hold_retired),
    .release_ok     (release_ok),
    .now_valid      (now_valid),
    .now_slot       (now_slot),
    .now_step       (now_step),
    .seen_valid     (seen_valid),
    .seen_slot      (seen_slot),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .ev_bad_header  (ev_bad_header)
  );

  // gram banks
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [63:0]  bank_wdata;
  logic [511:0] bank_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    lmus_sram_256x64 u_bank (
      .clk     (clk_core),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[8*b +: 8]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[64*b +: 64])
    );
  end

  // loader
  logic        load_start;
  logic        load_context;
  logic [2:0]  load_bank;
  logic        load_half;
  logic [3:0]  load_count;
  logic [31:0] load_index;
  logic        load_done;
  logic [17:0] load_s2;
  logic        load_we;
  logic        load_write_context;
  logic [5:0]  load_entry;
  logic [35:0] load_data;

  lmus_loader u_loader (
    .clk             (clk_core),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .load_start      (load_start),
    .load_context    (load_context),
    .load_bank       (load_bank),
    .load_half       (load_half),
    .load_count      (load_count),
    .load_index      (load_index),
    .load_done       (load_done),
    .load_s2         (load_s2),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .regfile_we      (load_we),
    .regfile_context (load_write_context),
    .regfile_entry   (load_entry),
    .regfile_data    (load_data)
  );

  // elimination core
  logic [3:0]             frame;
  logic [1:0]             active;
  logic [1:0]             starting;
  logic [1:0]             slot;
  logic [1:0][7:0]        remain;
  logic [1:0][2:0]        pivot;
  logic                   pivot_valid;
  logic                   pivot_context;
  logic [17:0]            pivot_value;

  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0]       issue_context;
  logic [LANES-1:0]       issue_parity;
  logic [LANES-1:0]       issue_read;
  logic [LANES-1:0][4:0]  issue_pair;
  logic [LANES-1:0][2:0]  issue_row;
  logic [LANES-1:0][2:0]  issue_column;

  logic [LANES-1:0][35:0] read_data;
  logic [LANES-1:0][35:0] operand_scale;
  logic [LANES-1:0][35:0] operand_entry;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][5:0]  result_tag;
  logic [LANES-1:0][35:0] result;
  logic [LANES-1:0]       result_context;
  logic [LANES-1:0][4:0]  result_pair;

  logic [1:0][7:0][17:0]  diagonal;
  logic [1:0]             diag_we;
  logic [1:0]             diag_context;
  logic [1:0][2:0]        diag_position;
  logic [1:0][17:0]       diag_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign result_context[i] = result_tag[i][5];
    assign result_pair[i]    = result_tag[i][4:0];

    lmus_lane u_lane (
      .clk          (clk_core),
      .core_rst     (core_rst),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid[i]),
      .issue_tag    ({issue_context[i], issue_pair[i]}),
      .entry        (read_data[i]),
      .scale        (operand_scale[i]),
      .column       (operand_entry[i]),
      .result_valid (result_valid[i]),
      .result_tag   (result_tag[i]),
      .result       (result[i])
    );
  end

  lmus_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk           (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .load_we       (load_we),
    .load_context  (load_write_context),
    .load_entry    (load_entry),
    .load_data     (load_data),
    .lane_we       (result_valid),
    .lane_context  (result_context),
    .lane_pair     (result_pair),
    .lane_data     (result),
    .diag_we       (diag_we),
    .diag_context  (diag_context),
    .diag_position (diag_position),
    .diag_data     (diag_data),
    .read_context  (issue_context),
    .read_pair     (issue_pair),
    .read_data     (read_data),
    .diagonal      (diagonal)
  );

  lmus_pivot #(
    .LANES (LANES)
  ) u_pivot (
    .clk             (clk_core),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .frame           (frame),
    .active          (active),
    .starting        (starting),
    .slot            (slot),
    .remain          (remain),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result          (result),
    .operand_context (issue_context),
    .operand_parity  (issue_parity),
    .operand_read    (issue_read),
    .operand_row     (issue_row),
    .operand_column  (issue_column),
    .operand_scale   (operand_scale),
    .operand_entry   (operand_entry),
    .diagonal        (diagonal),
    .diag_we         (diag_we),
    .diag_context    (diag_context),
    .diag_position   (diag_position),
    .diag_data       (diag_data),
    .pivot           (pivot),
    .pivot_valid     (pivot_valid),
    .pivot_context   (pivot_context),
    .pivot_value     (pivot_value)
  );

  // sequencer
  logic        seq_cmd_ready;
  logic        grp_valid;
  logic        grp_set;
  logic [15:0] grp_slot;
  logic [7:0]  grp_tag;
  logic [3:0]  grp_nfield;
  logic [3:0]  grp_n;
  logic [63:0] grp_ids;
  logic        grp_malformed;
  logic        grp_old;
  logic        piv_valid;
  logic        piv_set;
  logic [2:0]  piv_sub;
  logic [2:0]  piv_step;
  logic [2:0]  piv_pos;
  logic [17:0] piv_d;
  logic [17:0] piv_s2;
  logic        end_valid;
  logic        end_set;
  logic        end_missing;
  logic [1:0]  set_busy;
  logic        pt_we;
  logic [3:0]  pt_addr;
  logic [31:0] pt_wdata;
  logic [3:0]  pt_wstrb;
  logic [31:0] pt_rdata;
  logic        ev_malformed;
  logic        ev_old_slot;
  logic        ev_missing;

  lmus_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (seq_cmd_ready),
    .cmd_data       (cmd_data),
    .half_valid     (half_valid),
    .half_complete  (half_complete),
    .half_tag       (half_tag),
    .half_retired   (half_retired),
    .newest_valid   (newest_valid),
    .newest_slot    (newest_slot),
    .newest_retired (newest_retired),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot),
    .hold_retired   (hold_retired),
    .release_ok     (release_ok),
    .now_valid      (now_valid),
    .now_slot       (now_slot),
    .now_step       (now_step),
    .seen_valid     (seen_valid),
    .seen_slot      (seen_slot),
    .grp_valid      (grp_valid),
    .grp_set        (grp_set),
    .grp_slot       (grp_slot),
    .grp_tag        (grp_tag),
    .grp_nfield     (grp_nfield),
    .grp_n          (grp_n),
    .grp_ids        (grp_ids),
    .grp_malformed  (grp_malformed),
    .grp_old        (grp_old),
    .piv_valid      (piv_valid),
    .piv_set        (piv_set),
    .piv_sub        (piv_sub),
    .piv_step       (piv_step),
    .piv_pos        (piv_pos),
    .piv_d          (piv_d),
    .piv_s2         (piv_s2),
    .end_valid      (end_valid),
    .end_set        (end_set),
    .end_missing    (end_missing),
    .set_busy       (set_busy),
    .pt_we          (pt_we),
    .pt_addr        (pt_addr),
    .pt_wdata       (pt_wdata),
    .pt_wstrb       (pt_wstrb),
    .pt_rdata       (pt_rdata),
    .ev_malformed   (ev_malformed),
    .ev_old_slot    (ev_old_slot),
    .ev_missing     (ev_missing),
    .load_start     (load_start),
    .load_context   (load_context),
    .load_bank      (load_bank),
    .load_half      (load_half),
    .load_count     (load_count),
    .load_index     (load_index),
    .load_done      (load_done),
    .load_s2        (load_s2),
    .frame          (frame),
    .active         (active),
    .starting       (starting),
    .slot           (slot),
    .remain         (remain),
    .pivot          (pivot),
    .pivot_valid    (pivot_valid),
    .pivot_context  (pivot_context),
    .pivot_value    (pivot_value),
    .issue_valid    (issue_valid),
    .issue_context  (issue_context),
    .issue_parity   (issue_parity),
    .issue_read     (issue_read),
    .issue_pair     (issue_pair),
    .issue_row      (issue_row),
    .issue_column   (issue_column),
    .result_valid   (result_valid),
    .result_tag     (result_tag)
  );

  // rate, metric and result packets
  logic        rate_res_valid;
  logic        tp_req;
  logic        tp_we;
  logic [7:0]  tp_addr;
  logic [31:0] tp_wdata;
  logic        tp_gnt;
  logic [31:0] tp_rdata;
  logic        ev_result;

  lmus_rate u_rate (
    .clk           (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .grp_valid     (grp_valid),
    .grp_set       (grp_set),
    .grp_slot      (grp_slot),
    .grp_tag       (grp_tag),
    .grp_nfield    (grp_nfield),
    .grp_n         (grp_n),
    .grp_ids       (grp_ids),
    .grp_malformed (grp_malformed),
    .grp_old       (grp_old),
    .piv_valid     (piv_valid),
    .piv_set       (piv_set),
    .piv_sub       (piv_sub),
    .piv_step      (piv_step),
    .piv_pos       (piv_pos),
    .piv_d         (piv_d),
    .piv_s2        (piv_s2),
    .end_valid     (end_valid),
    .end_set       (end_set),
    .end_missing   (end_missing),
    .set_busy      (set_busy),
    .tp_req        (tp_req),
    .tp_we         (tp_we),
    .tp_addr       (tp_addr),
    .tp_wdata      (tp_wdata),
    .tp_gnt        (tp_gnt),
    .tp_rdata      (tp_rdata),
    .res_valid     (rate_res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .ev_result     (ev_result)
  );

  // AXI4-Lite port
  lmus_axil u_axil (
    .clk_cfg       (clk_cfg),
    .clk_core      (clk_core),
    .cfg_rst       (cfg_rst),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .pt_we         (pt_we),
    .pt_addr       (pt_addr),
    .pt_wdata      (pt_wdata),
    .pt_wstrb      (pt_wstrb),
    .pt_rdata      (pt_rdata),
    .tp_req        (tp_req),
    .tp_we         (tp_we),
    .tp_addr       (tp_addr),
    .tp_wdata      (tp_wdata),
    .tp_gnt        (tp_gnt),
    .tp_rdata      (tp_rdata),
    .ev_bad_header (ev_bad_header),
    .ev_malformed  (ev_malformed),
    .ev_old_slot   (ev_old_slot),
    .ev_missing    (ev_missing),
    .ev_result     (ev_result)
  );

  // no port takes or offers a transfer while the core is in reset
  assign gram_ready = ingest_gram_ready && !core_rst;
  assign cmd_ready  = seq_cmd_ready && !core_rst;
  assign res_valid  = rate_res_valid && !core_rst;

  // chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
