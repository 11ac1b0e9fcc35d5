module lmus_rate (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        grp_valid,
  input  logic        grp_set,
  input  logic [15:0] grp_slot,
  input  logic [7:0]  grp_tag,
  input  logic [3:0]  grp_nfield,
  input  logic [3:0]  grp_n,
  input  logic [63:0] grp_ids,
  input  logic        grp_malformed,
  input  logic        grp_old,

  input  logic        piv_valid,
  input  logic        piv_set,
  input  logic [2:0]  piv_sub,
  input  logic [2:0]  piv_step,
  input  logic [2:0]  piv_pos,
  input  logic [17:0] piv_d,
  input  logic [17:0] piv_s2,

  input  logic        end_valid,
  input  logic        end_set,
  input  logic        end_missing,

  output logic [1:0]  set_busy,

  input  logic        tp_req,
  input  logic        tp_we,
  input  logic [7:0]  tp_addr,
  input  logic [31:0] tp_wdata,
  output logic        tp_gnt,
  output logic [31:0] tp_rdata,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  output logic        ev_result
);

  localparam logic [9:0] RATE_CAP = 10'd640;

  function automatic logic [4:0] top_bit(input logic [16:0] value);
    top_bit = 5'd0;
    for (int i = 1; i < 17; i++)
      if (value[i])
        top_bit = 5'(i);
  endfunction

  // the eight bits below the leading one
  function automatic logic [7:0] log_index(input logic [16:0] value, input logic [4:0] exponent);
    logic [16:0] normal;
    normal    = value << (5'd16 - exponent);
    log_index = normal[15:8];
  endfunction

  // pivot input
  logic        piv_valid_q;
  logic        piv_set_q;
  logic [2:0]  piv_sub_q;
  logic [2:0]  piv_step_q;
  logic [2:0]  piv_pos_q;
  logic [17:0] piv_d_q;
  logic [16:0] piv_s2_q;
  logic        pivot_clk;

  lmus_clock_gate u_pivot_gate (
    .clk     (clk),
    .enable  (piv_valid || core_rst),
    .scan_en (scan_en),
    .gclk    (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    piv_set_q  <= piv_set;
    piv_sub_q  <= piv_sub;
    piv_step_q <= piv_step;
    piv_pos_q  <= piv_pos;
    piv_d_q    <= piv_d;
    piv_s2_q   <= piv_s2[16:0];
  end

  // per-set group state
  logic [1:0]  busy_q;
  logic [1:0]  ended_q;
  logic [1:0]  missing_q;
  logic [3:0]  group_n [2];
  logic        group_malformed [2];
  logic        group_old [2];
  logic [15:0] group_slot [2];
  logic [7:0]  group_tag [2];
  logic [3:0]  group_nfield [2];
  logic [63:0] group_ids [2];
  logic [12:0] position_sum [2][8];
  logic [23:0] subband_order [2][8];

  // normalize pivot and noise
  logic [4:0] d_exponent;
  logic [4:0] s2_exponent;
  logic [3:0] set_n;

  assign d_exponent  = top_bit(piv_d_q[16:0]);
  assign s2_exponent = top_bit(piv_s2_q);
  assign set_n       = group_n[piv_set_q];

  logic       log_valid_q;
  logic       log_set_q;
  logic [2:0] log_sub_q;
  logic [2:0] log_rank_q;
  logic [2:0] log_pos_q;
  logic       log_positive_q;
  logic [4:0] log_d_exponent_q;
  logic [4:0] log_s2_exponent_q;
  logic [7:0] log_d_index_q;
  logic [7:0] log_s2_index_q;
  logic       log_clk;

  lmus_clock_gate u_log_gate (
    .clk     (clk),
    .enable  (piv_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (log_clk)
  );

  // the decoding order runs backwards, so step t lands at rank n - 1 - t
  always_ff @(posedge log_clk) begin
    log_set_q         <= piv_set_q;
    log_sub_q         <= piv_sub_q;
    log_rank_q        <= 3'(set_n - 4'd1 - {1'b0, piv_step_q});
    log_pos_q         <= piv_pos_q;
    log_positive_q    <= !piv_d_q[17] && piv_d_q[16:0] != 17'd0;
    log_d_exponent_q  <= d_exponent;
    log_s2_exponent_q <= s2_exponent;
    log_d_index_q     <= log_index(piv_d_q[16:0], d_exponent);
    log_s2_index_q    <= log_index(piv_s2_q, s2_exponent);
  end

  // table lookup
  logic       table_valid_q;
  logic       table_set_q;
  logic [2:0] table_sub_q;
  logic [2:0] table_rank_q;
  logic [2:0] table_pos_q;
  logic       table_positive_q;
  logic [4:0] table_d_exponent_q;
  logic [4:0] table_s2_exponent_q;
  logic [8:0] table_d_fraction_q;
  logic [8:0] table_s2_fraction_q;
  logic       table_clk;

  lmus_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (log_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_set_q         <= log_set_q;
    table_sub_q         <= log_sub_q;
    table_rank_q        <= log_rank_q;
    table_pos_q         <= log_pos_q;
    table_positive_q    <= log_positive_q;
    table_d_exponent_q  <= log_d_exponent_q;
    table_s2_exponent_q <= log_s2_exponent_q;
    table_d_fraction_q  <= lmus_tables_pkg::log_frac(log_d_index_q);
    table_s2_fraction_q <= lmus_tables_pkg::log_frac(log_s2_index_q);
  end

  // rate, rhe(L(d) - L(s2), 2) clamped to 0 .. 640
  logic signed [13:0] log_ratio;
  logic signed [11:0] ratio_floor;
  logic               round_up;
  logic signed [12:0] ratio_rounded;
  logic [9:0]         rate;

  assign log_ratio     = $signed({1'b0, table_d_exponent_q, 8'd0}) + $signed({5'd0, table_d_fraction_q})
                       - $signed({1'b0, table_s2_exponent_q, 8'd0}) - $signed({5'd0, table_s2_fraction_q});
  assign ratio_floor   = log_ratio[13:2];
  assign round_up      = log_ratio[1:0] == 2'd3 || (log_ratio[1:0] == 2'd2 && ratio_floor[0]);
  assign ratio_rounded = 13'(ratio_floor) + 13'(round_up);

  always_comb begin
    if (!table_positive_q || ratio_rounded[12])
      rate = 10'd0;
    else if (ratio_rounded > 13'sd640)
      rate = RATE_CAP;
    else
      rate = ratio_rounded[9:0];
  end

  logic       rate_valid_q;
  logic       rate_set_q;
  logic [2:0] rate_sub_q;
  logic [2:0] rate_rank_q;
  logic [2:0] rate_pos_q;
  logic [9:0] rate_q;
  logic       rate_clk;

  lmus_clock_gate u_rate_gate (
    .clk     (clk),
    .enable  (table_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_set_q  <= table_set_q;
    rate_sub_q  <= table_sub_q;
    rate_rank_q <= table_rank_q;
    rate_pos_q  <= table_pos_q;
    rate_q      <= rate;
  end

  // group ends follow their pivots through the pipeline
  logic [3:0] end_valid_q;
  logic [3:0] end_set_q;
  logic [3:0] end_missing_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      piv_valid_q   <= 1'b0;
      log_valid_q   <= 1'b0;
      table_valid_q <= 1'b0;
      rate_valid_q  <= 1'b0;
      end_valid_q   <= 4'd0;
      end_set_q     <= 4'd0;
      end_missing_q <= 4'd0;
    end else begin
      piv_valid_q   <= piv_valid;
      log_valid_q   <= piv_valid_q;
      table_valid_q <= log_valid_q;
      rate_valid_q  <= table_valid_q;
      end_valid_q   <= {end_valid_q[2:0], end_valid};
      end_set_q     <= {end_set_q[2:0], end_set};
      end_missing_q <= {end_missing_q[2:0], end_missing};
    end
  end

  // result side
  typedef enum logic [1:0] {
    WAIT_END,
    METRIC,
    SEND
  } result_state_t;

  result_state_t result_state_q;
  logic          turn_q;
  logic [2:0]    read_position_q;
  logic          read_active_q;
  logic          packet_done;
  logic          table_read;

  // set state
  logic       end_apply;
  logic       end_apply_set;

  assign end_apply     = end_valid_q[3];
  assign end_apply_set = end_set_q[3];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        grp_load;
    logic        release_set;
    logic        meta_clk;
    logic [3:0]  n_q;
    logic        malformed_q;
    logic        old_q;
    logic [15:0] slot_q;
    logic [7:0]  tag_q;
    logic [3:0]  nfield_q;
    logic [63:0] ids_q;

    assign grp_load    = grp_valid && grp_set == 1'(s);
    assign release_set = packet_done && turn_q == 1'(s);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        busy_q[s]    <= 1'b0;
        ended_q[s]   <= 1'b0;
        missing_q[s] <= 1'b0;
      end else begin
        if (grp_load)
          busy_q[s] <= 1'b1;
        else if (release_set)
          busy_q[s] <= 1'b0;
        if (grp_load || release_set) begin
          ended_q[s]   <= 1'b0;
          missing_q[s] <= 1'b0;
        end else if (end_apply && end_apply_set == 1'(s)) begin
          ended_q[s]   <= 1'b1;
          missing_q[s] <= end_missing_q[3];
        end
      end
    end

    lmus_clock_gate u_meta_gate (
      .clk     (clk),
      .enable  (grp_load || core_rst),
      .scan_en (scan_en),
      .gclk    (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      if (core_rst) begin
        n_q         <= 4'd0;
        malformed_q <= 1'b0;
        old_q       <= 1'b0;
      end else begin
        n_q         <= grp_n;
        malformed_q <= grp_malformed;
        old_q       <= grp_old;
      end
    end

    always_ff @(posedge meta_clk) begin
      slot_q   <= grp_slot;
      tag_q    <= grp_tag;
      nfield_q <= grp_nfield;
      ids_q    <= grp_ids;
    end

    assign group_n[s]         = n_q;
    assign group_malformed[s] = malformed_q;
    assign group_old[s]       = old_q;
    assign group_slot[s]      = slot_q;
    assign group_tag[s]       = tag_q;
    assign group_nfield[s]    = nfield_q;
    assign group_ids[s]       = ids_q;

    // rate sums by position, orders by subband
    for (genvar k = 0; k < 8; k++) begin : g_position
      logic        sum_add;
      logic        sum_clk;
      logic [12:0] sum_q;
      logic        order_write;
      logic        order_clk;
      logic [23:0] order_q;

      assign sum_add     = rate_valid_q && rate_set_q == 1'(s) && rate_pos_q == 3'(k);
      assign order_write = rate_valid_q && rate_set_q == 1'(s) && rate_sub_q == 3'(k);

      lmus_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (sum_add || grp_load || core_rst),
        .scan_en (scan_en),
        .gclk    (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        if (core_rst || grp_load)
          sum_q <= 13'd0;
        else
          sum_q <= sum_q + 13'(rate_q);
      end

      lmus_clock_gate u_order_gate (
        .clk     (clk),
        .enable  (order_write || grp_load || core_rst),
        .scan_en (scan_en),
        .gclk    (order_clk)
      );

      always_ff @(posedge order_clk) begin
        if (core_rst || grp_load)
          order_q <= 24'd0;
        else
          for (int rank = 0; rank < 8; rank++)
            if (rate_rank_q == 3'(rank))
              order_q[3*rank +: 3] <= rate_pos_q;
      end

      assign position_sum[s][k]  = sum_q;
      assign subband_order[s][k] = order_q;
    end
  end

  // metric, one table read per position, then rhe(R w, 12) summed
  logic        turn_error;
  logic [3:0]  turn_n;
  logic [63:0] turn_ids;
  logic        metric_start;

  assign turn_error   = group_malformed[turn_q] || group_old[turn_q] || missing_q[turn_q];
  assign turn_n       = turn_error ? 4'd0 : group_n[turn_q];
  assign turn_ids     = group_ids[turn_q];
  assign metric_start = result_state_q == WAIT_END && ended_q[turn_q];
  assign table_read   = read_active_q;

  logic       weight_valid_q;
  logic       weight_last_q;
  logic [2:0] weight_position_q;
  logic       read_last;

  assign read_last = {1'b0, read_position_q} == turn_n - 4'd1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_active_q     <= 1'b0;
      read_position_q   <= 3'd0;
      weight_valid_q    <= 1'b0;
      weight_last_q     <= 1'b0;
      weight_position_q <= 3'd0;
    end else begin
      if (metric_start) begin
        read_active_q   <= turn_n != 4'd0;
        read_position_q <= 3'd0;
      end else if (read_active_q) begin
        read_active_q   <= !read_last;
        read_position_q <= read_position_q + 3'd1;
      end
      weight_valid_q    <= read_active_q;
      weight_last_q     <= read_active_q && read_last;
      weight_position_q <= read_position_q;
    end
  end

  // throughput table, the rate unit's reads first
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;

  assign tp_gnt     = tp_req && !table_read;
  assign table_ce   = table_read || tp_req;
  assign table_we   = !table_read && tp_req && tp_we;
  assign table_addr = table_read ? turn_ids[8*read_position_q +: 8] : tp_addr;
  assign tp_rdata   = table_rdata;

  lmus_sram_256x32 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (tp_wdata),
    .rdata   (table_rdata)
  );

  logic        product_valid_q;
  logic        product_last_q;
  logic [15:0] weight_q;
  logic [12:0] weight_sum_q;
  logic        weight_last_hold_q;
  logic        weight_stage_valid_q;
  logic        weight_clk;

  lmus_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (weight_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q     <= table_rdata[15:0];
    weight_sum_q <= position_sum[turn_q][weight_position_q];
  end

  logic [28:0] product_q;
  logic        product_clk;

  lmus_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (weight_stage_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= weight_sum_q * weight_q;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      weight_stage_valid_q <= 1'b0;
      weight_last_hold_q   <= 1'b0;
      product_valid_q      <= 1'b0;
      product_last_q       <= 1'b0;
    end else begin
      weight_stage_valid_q <= weight_valid_q;
      weight_last_hold_q   <= weight_last_q;
      product_valid_q      <= weight_stage_valid_q;
      product_last_q       <= weight_last_hold_q;
    end
  end

  logic [16:0] product_floor;
  logic        product_round_up;
  logic [19:0] metric_q;
  logic        metric_clk;

  assign product_floor    = product_q[28:12];
  assign product_round_up = product_q[11] && (product_q[10:0] != 11'd0 || product_floor[0]);

  lmus_clock_gate u_metric_gate (
    .clk     (clk),
    .enable  (metric_start || product_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (core_rst || metric_start)
      metric_q <= 20'd0;
    else
      metric_q <= metric_q + 20'(product_floor) + 20'(product_round_up);
  end

  // result state
  logic        metric_ready_q;
  logic [2:0]  beat_q;
  logic        res_valid_q;
  logic        res_last_q;
  logic [63:0] res_data_q;
  logic        result_event_q;
  logic        send_start;
  logic        beat_take;
  logic        beat_load;

  assign send_start  = result_state_q == METRIC && metric_ready_q;
  assign beat_take   = res_valid_q && res_ready;
  assign packet_done = beat_take && res_last_q;
  assign beat_load   = send_start || (beat_take && !res_last_q);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_state_q <= WAIT_END;
      turn_q         <= 1'b0;
      metric_ready_q <= 1'b0;
    end else begin
      case (result_state_q)
        WAIT_END: if (metric_start) result_state_q <= METRIC;
        METRIC:   if (send_start) result_state_q <= SEND;
        SEND: begin
          if (packet_done) begin
            result_state_q <= WAIT_END;
            turn_q         <= !turn_q;
          end
        end
        default:  result_state_q <= WAIT_END;
      endcase
      if (metric_start)
        metric_ready_q <= turn_n == 4'd0;
      else if (product_valid_q && product_last_q)
        metric_ready_q <= 1'b1;
    end
  end

  // packet beats
  logic [63:0]  beat_data;
  logic [2:0]   beat_select;
  logic [63:0]  packet_header;
  logic [12:0]  turn_sum [8];
  logic [191:0] turn_order;

  assign beat_select = send_start ? 3'd0 : beat_q;

  for (genvar k = 0; k < 8; k++) begin : g_turn
    assign turn_sum[k]              = turn_error ? 13'd0 : position_sum[turn_q][k];
    assign turn_order[24*k+23:24*k] = turn_error ? 24'd0 : subband_order[turn_q][k];
  end

  assign packet_header = {12'd0, metric_q, 1'b0, missing_q[turn_q], group_old[turn_q], group_malformed[turn_q],
                          group_nfield[turn_q], group_tag[turn_q], group_slot[turn_q]};

  always_comb begin
    case (beat_select)
      3'd0:    beat_data = packet_header;
      3'd1:    beat_data = {3'd0, turn_sum[3], 3'd0, turn_sum[2], 3'd0, turn_sum[1], 3'd0, turn_sum[0]};
      3'd2:    beat_data = {3'd0, turn_sum[7], 3'd0, turn_sum[6], 3'd0, turn_sum[5], 3'd0, turn_sum[4]};
      3'd3:    beat_data = turn_order[63:0];
      3'd4:    beat_data = turn_order[127:64];
      default: beat_data = turn_order[191:128];
    endcase
  end

  logic result_clk;

  lmus_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (beat_load || core_rst),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (core_rst)
      res_data_q <= 64'd0;
    else
      res_data_q <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_valid_q    <= 1'b0;
      res_last_q     <= 1'b0;
      beat_q         <= 3'd0;
      result_event_q <= 1'b0;
    end else begin
      if (send_start) begin
        res_valid_q <= 1'b1;
        res_last_q  <= 1'b0;
        beat_q      <= 3'd1;
      end else if (beat_take) begin
        res_valid_q <= !res_last_q;
        res_last_q  <= beat_q == 3'd5;
        beat_q      <= beat_q + 3'd1;
      end
      result_event_q <= packet_done;
    end
  end

  assign set_busy  = busy_q;
  assign res_valid = res_valid_q;
  assign res_data  = res_data_q;
  assign res_last  = res_last_q;
  assign ev_result = result_event_q;

  // read by the assertions alone, so synthesis drops it. The synchronized reset starts random and acts from the
  // second edge, so the assertions wait for a reset to be seen, and a two-state bit starts at 0 where logic is random.
  bit reset_seen_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      reset_seen_q <= 1'b1;
  end

  // a set is started only when free, and its pivots come between its start and its end
  assert property (@(posedge clk) disable iff (core_rst || !reset_seen_q) grp_valid |-> !busy_q[grp_set]);
  assert property (@(posedge clk) disable iff (core_rst || !reset_seen_q) piv_valid |-> busy_q[piv_set] && !ended_q[piv_set]);

endmodule
