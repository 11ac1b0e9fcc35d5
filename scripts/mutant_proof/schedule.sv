// Everything outside the sequencer, the lanes and the pivot unit is a free input, the diagonals included, so that
// any remaining position can win a step.
module schedule_proof #(
  parameter bit MUTANT = 1'b0
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  input  logic [63:0]           cmd_data,
  input  logic [15:0]           half_valid,
  input  logic [15:0]           half_complete,
  input  logic [255:0]          half_tag,
  input  logic [15:0]           half_retired,
  input  logic                  newest_valid,
  input  logic [15:0]           newest_slot,
  input  logic                  newest_retired,
  input  logic                  hold_valid,
  input  logic [15:0]           hold_slot,
  input  logic                  hold_retired,
  input  logic                  seen_valid,
  input  logic [15:0]           seen_slot,
  input  logic [1:0]            set_busy,
  input  logic                  pt_we,
  input  logic [3:0]            pt_addr,
  input  logic [31:0]           pt_wdata,
  input  logic [3:0]            pt_wstrb,
  input  logic                  load_done,
  input  logic [17:0]           load_s2,
  input  logic [71:0]           entry,
  input  logic [287:0]          diagonal,

  output logic [1:0]            deadline_met,
  output logic [1:0]            step_short,
  output logic [1:0]            idle_clean,
  output logic [1:0]            column_complete
);

  localparam int LANES = 2;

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
  logic [LANES-1:0][35:0] operand_scale;
  logic [LANES-1:0][35:0] operand_entry;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][5:0]  result_tag;
  logic [LANES-1:0][35:0] result;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lmus_lane u_lane (
      .clk          (clk),
      .core_rst     (core_rst),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid[i]),
      .issue_tag    ({issue_context[i], issue_pair[i]}),
      .entry        (entry[36*i +: 36]),
      .scale        (operand_scale[i]),
      .column       (operand_entry[i]),
      .result_valid (result_valid[i]),
      .result_tag   (result_tag[i]),
      .result       (result[i])
    );
  end

  lmus_pivot #(
    .LANES (LANES)
  ) u_pivot (
    .clk             (clk),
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
    .diag_we         (),
    .diag_context    (),
    .diag_position   (),
    .diag_data       (),
    .pivot           (pivot),
    .pivot_valid     (pivot_valid),
    .pivot_context   (pivot_context),
    .pivot_value     (pivot_value)
  );

  // the sequencer as written, or its mutated copy
  if (MUTANT) begin : g_seq
    lmus_seq_mutant #(
      .LANES (LANES)
    ) u_seq (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .cmd_valid     (cmd_valid),
      .cmd_ready     (),
      .cmd_data      (cmd_data),
      .half_valid    (half_valid),
      .half_complete (half_complete),
      .half_tag      (half_tag),
      .half_retired  (half_retired),
      .newest_valid  (newest_valid),
      .newest_slot   (newest_slot),
      .newest_retired (newest_retired),
      .hold_valid    (hold_valid),
      .hold_slot     (hold_slot),
      .hold_retired  (hold_retired),
      .release_ok    (),
      .now_valid     (),
      .now_slot      (),
      .now_step      (),
      .seen_valid    (seen_valid),
      .seen_slot     (seen_slot),
      .grp_valid     (),
      .grp_set       (),
      .grp_slot      (),
      .grp_tag       (),
      .grp_nfield    (),
      .grp_n         (),
      .grp_ids       (),
      .grp_malformed (),
      .grp_old       (),
      .piv_valid     (),
      .piv_set       (),
      .piv_sub       (),
      .piv_step      (),
      .piv_pos       (),
      .piv_d         (),
      .piv_s2        (),
      .end_valid     (),
      .end_set       (),
      .end_missing   (),
      .set_busy      (set_busy),
      .pt_we         (pt_we),
      .pt_addr       (pt_addr),
      .pt_wdata      (pt_wdata),
      .pt_wstrb      (pt_wstrb),
      .pt_rdata      (),
      .ev_malformed  (),
      .ev_old_slot   (),
      .ev_missing    (),
      .load_start    (),
      .load_context  (),
      .load_bank     (),
      .load_half     (),
      .load_count    (),
      .load_index    (),
      .load_done     (load_done),
      .load_s2       (load_s2),
      .frame         (frame),
      .active        (active),
      .starting      (starting),
      .slot          (slot),
      .remain        (remain),
      .pivot         (pivot),
      .pivot_valid   (pivot_valid),
      .pivot_context (pivot_context),
      .pivot_value   (pivot_value),
      .issue_valid   (issue_valid),
      .issue_context (issue_context),
      .issue_parity  (issue_parity),
      .issue_read    (issue_read),
      .issue_pair    (issue_pair),
      .issue_row     (issue_row),
      .issue_column  (issue_column),
      .result_valid  (result_valid),
      .result_tag    (result_tag)
    );
  end else begin : g_seq
    lmus_seq #(
      .LANES (LANES)
    ) u_seq (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .cmd_valid     (cmd_valid),
      .cmd_ready     (),
      .cmd_data      (cmd_data),
      .half_valid    (half_valid),
      .half_complete (half_complete),
      .half_tag      (half_tag),
      .half_retired  (half_retired),
      .newest_valid  (newest_valid),
      .newest_slot   (newest_slot),
      .newest_retired (newest_retired),
      .hold_valid    (hold_valid),
      .hold_slot     (hold_slot),
      .hold_retired  (hold_retired),
      .release_ok    (),
      .now_valid     (),
      .now_slot      (),
      .now_step      (),
      .seen_valid    (seen_valid),
      .seen_slot     (seen_slot),
      .grp_valid     (),
      .grp_set       (),
      .grp_slot      (),
      .grp_tag       (),
      .grp_nfield    (),
      .grp_n         (),
      .grp_ids       (),
      .grp_malformed (),
      .grp_old       (),
      .piv_valid     (),
      .piv_set       (),
      .piv_sub       (),
      .piv_step      (),
      .piv_pos       (),
      .piv_d         (),
      .piv_s2        (),
      .end_valid     (),
      .end_set       (),
      .end_missing   (),
      .set_busy      (set_busy),
      .pt_we         (pt_we),
      .pt_addr       (pt_addr),
      .pt_wdata      (pt_wdata),
      .pt_wstrb      (pt_wstrb),
      .pt_rdata      (),
      .ev_malformed  (),
      .ev_old_slot   (),
      .ev_missing    (),
      .load_start    (),
      .load_context  (),
      .load_bank     (),
      .load_half     (),
      .load_count    (),
      .load_index    (),
      .load_done     (load_done),
      .load_s2       (load_s2),
      .frame         (frame),
      .active        (active),
      .starting      (starting),
      .slot          (slot),
      .remain        (remain),
      .pivot         (pivot),
      .pivot_valid   (pivot_valid),
      .pivot_context (pivot_context),
      .pivot_value   (pivot_value),
      .issue_valid   (issue_valid),
      .issue_context (issue_context),
      .issue_parity  (issue_parity),
      .issue_read    (issue_read),
      .issue_pair    (issue_pair),
      .issue_row     (issue_row),
      .issue_column  (issue_column),
      .result_valid  (result_valid),
      .result_tag    (result_tag)
    );
  end


  // the design's own step rules
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RUN  = 3'd4;

  for (genvar c = 0; c < 2; c++) begin : g_rules
    assign deadline_met[c]    = !(g_seq.u_seq.state_q[c] == RUN && g_seq.u_seq.step_cycle[c] == 4'd11)
                             || (g_seq.u_seq.todo[c] & ~g_seq.u_seq.issued[c]) == 28'd0;
    assign step_short[c]      = g_seq.u_seq.state_q[c] != RUN || g_seq.u_seq.g_context[c].cycles_q < 5'd16;
    assign idle_clean[c]      = g_seq.u_seq.state_q[c] != IDLE
                             || (g_seq.u_seq.todo_q[c] == 28'd0 && g_seq.u_seq.pending_q[c] == 28'd0);
    assign column_complete[c] = !(active[c] && !starting[c] && u_pivot.step_cycle[c] == 4'd10)
                             || u_pivot.picked_q[c] == remain[c];
  end

endmodule

module schedule_miter (
  input          clk,
  input          core_rst,
  input          scan_en,
  input          cmd_valid,
  input  [63:0]  cmd_data,
  input  [15:0]  half_valid,
  input  [15:0]  half_complete,
  input  [255:0] half_tag,
  input  [15:0]  half_retired,
  input          newest_valid,
  input  [15:0]  newest_slot,
  input          newest_retired,
  input          hold_valid,
  input  [15:0]  hold_slot,
  input          hold_retired,
  input          seen_valid,
  input  [15:0]  seen_slot,
  input  [1:0]   set_busy,
  input          pt_we,
  input  [3:0]   pt_addr,
  input  [31:0]  pt_wdata,
  input  [3:0]   pt_wstrb,
  input          load_done,
  input  [17:0]  load_s2,
  input  [71:0]  entry,
  input  [287:0] diagonal,

  output [7:0]   rules_original,
  output [7:0]   rules_mutant
);

  wire [1:0] deadline_met [2];
  wire [1:0] step_short [2];
  wire [1:0] idle_clean [2];
  wire [1:0] column_complete [2];

  // both copies see the same inputs, and so the same pivots
  for (genvar m = 0; m < 2; m++) begin : g_design
    schedule_proof #(
      .MUTANT (1'(m))
    ) u_model (
      .clk             (clk),
      .core_rst        (core_rst),
      .scan_en         (scan_en),
      .cmd_valid       (cmd_valid),
      .cmd_data        (cmd_data),
      .half_valid      (half_valid),
      .half_complete   (half_complete),
      .half_tag        (half_tag),
      .half_retired    (half_retired),
      .newest_valid    (newest_valid),
      .newest_slot     (newest_slot),
      .newest_retired  (newest_retired),
      .hold_valid      (hold_valid),
      .hold_slot       (hold_slot),
      .hold_retired    (hold_retired),
      .seen_valid      (seen_valid),
      .seen_slot       (seen_slot),
      .set_busy        (set_busy),
      .pt_we           (pt_we),
      .pt_addr         (pt_addr),
      .pt_wdata        (pt_wdata),
      .pt_wstrb        (pt_wstrb),
      .load_done       (load_done),
      .load_s2         (load_s2),
      .entry           (entry),
      .diagonal        (diagonal),
      .deadline_met    (deadline_met[m]),
      .step_short      (step_short[m]),
      .idle_clean      (idle_clean[m]),
      .column_complete (column_complete[m])
    );
  end

  assign rules_original = {column_complete[0], idle_clean[0], step_short[0], deadline_met[0]};
  assign rules_mutant   = {column_complete[1], idle_clean[1], step_short[1], deadline_met[1]};

endmodule
