module lmus_pivot #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,

  input  logic [3:0]                  frame,
  input  logic [1:0]                  active,
  input  logic [1:0]                  starting,
  input  logic [1:0]                  slot,
  input  logic [1:0][7:0]             remain,

  input  logic [LANES-1:0]            result_valid,
  input  logic [LANES-1:0][5:0]       result_tag,
  input  logic [LANES-1:0][35:0]      result,

  input  logic [LANES-1:0]            operand_context,
  input  logic [LANES-1:0]            operand_parity,
  input  logic [LANES-1:0]            operand_read,
  input  logic [LANES-1:0][2:0]       operand_row,
  input  logic [LANES-1:0][2:0]       operand_column,
  output logic [LANES-1:0][35:0]      operand_scale,
  output logic [LANES-1:0][35:0]      operand_entry,

  input  logic [1:0][7:0][17:0]       diagonal,
  output logic [1:0]                  diag_we,
  output logic [1:0]                  diag_context,
  output logic [1:0][2:0]             diag_position,
  output logic [1:0][17:0]            diag_data,

  output logic [1:0][2:0]             pivot,
  output logic                        pivot_valid,
  output logic                        pivot_context,
  output logic [17:0]                 pivot_value
);

  function automatic logic [17:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd131071)
      saturate = 18'h1FFFF;
    else if (value < -38'sd131072)
      saturate = 18'h20000;
    else
      saturate = value[17:0];
  endfunction

  // product term with its rounding carry
  function automatic logic [18:0] product_term(input logic signed [17:0] a, input logic signed [17:0] b);
    logic signed [34:0] product;
    logic               carry;
    product = 35'(a * b);
    carry   = product[16] && (|product[15:0] || product[17]);
    if (a == -18'sd131072 && b == -18'sd131072)
      product_term = {18'h1FFFF, 1'b0};
    else
      product_term = {product[34:17], carry};
  endfunction

  // scaled column rounding
  function automatic logic [17:0] scale_round(input logic signed [36:0] product, input logic [4:0] shift);
    logic signed [36:0] quotient;
    logic [36:0]        half;
    logic               carry;
    quotient    = product >>> shift;
    half        = (37'd1 << shift) >> 1;
    carry       = |(product & half) && (|(product & (half - 37'd1)) || quotient[0]);
    scale_round = saturate(38'(quotient) + 38'(carry));
  endfunction

  // pivot normalization
  function automatic logic [22:0] normalize(input logic [17:0] value);
    logic [4:0] top;
    top = 5'd0;
    for (int b = 0; b < 17; b++)
      if (value[b])
        top = 5'(b);
    normalize = {top, 18'(value << (5'd17 - top))};
  endfunction

  // pair members
  function automatic logic [5:0] members(input logic [4:0] pair);
    logic [5:0] found;
    found = 6'd0;
    for (int i = 0; i < 7; i++)
      for (int j = i + 1; j < 8; j++)
        if (pair == 5'(7 * i - i * (i - 1) / 2 + j - i - 1))
          found = {3'(i), 3'(j)};
    return found;
  endfunction

  logic [1:0][3:0] step_cycle;

  for (genvar c = 0; c < 2; c++) begin : g_step_cycle
    assign step_cycle[c] = frame ^ {slot[c], 3'b000};
  end

  // comparator first stage
  logic       compare_context;
  logic       compare_go;
  logic [7:0] candidate;
  logic [1:0] group_found;
  logic [1:0][1:0]  group_index;
  logic [1:0][17:0] group_value;

  assign compare_context = active[1] && step_cycle[1] == 4'd14;
  assign compare_go      = active[compare_context] && step_cycle[compare_context] == 4'd14;
  assign candidate       = remain[compare_context];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_found[g] = 1'b0;
      group_index[g] = 2'd0;
      group_value[g] = diagonal[compare_context][4*g];
      for (int i = 3; i >= 0; i--) begin
        logic wins;
        wins = candidate[4*g+i];
        for (int j = 0; j < 4; j++) begin
          if (j < i && candidate[4*g+j]
              && !($signed(diagonal[compare_context][4*g+i]) > $signed(diagonal[compare_context][4*g+j])))
            wins = 1'b0;
          if (j > i && candidate[4*g+j]
              && $signed(diagonal[compare_context][4*g+j]) > $signed(diagonal[compare_context][4*g+i]))
            wins = 1'b0;
        end
        if (wins) begin
          group_found[g] = 1'b1;
          group_index[g] = 2'(i);
          group_value[g] = diagonal[compare_context][4*g+i];
        end
      end
    end
  end

  logic        half_valid_q;
  logic        half_context_q;
  logic [1:0]  half_found_q;
  logic [1:0][1:0]  half_index_q;
  logic [1:0][17:0] half_value_q;
  logic        half_clk;

  lmus_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (compare_go || core_rst),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      half_valid_q <= 1'b0;
    else
      half_valid_q <= compare_go;
  end

  always_ff @(posedge half_clk) begin
    half_context_q <= compare_context;
    half_found_q   <= group_found;
    half_index_q   <= group_index;
    half_value_q   <= group_value;
  end

  // comparator second stage and normalization
  logic        take_high;
  logic        found;
  logic [2:0]  winner;
  logic [17:0] winner_value;
  logic [1:0][22:0] normal;
  logic [22:0] winner_normal;

  assign take_high = half_found_q[1]
                  && (!half_found_q[0] || $signed(half_value_q[1]) > $signed(half_value_q[0]));
  assign found     = half_valid_q && |half_found_q;
  assign winner    = take_high ? {1'b1, half_index_q[1]} : {1'b0, half_index_q[0]};
  assign normal[0] = normalize(half_value_q[0]);
  assign normal[1] = normalize(half_value_q[1]);
  assign winner_value  = take_high ? half_value_q[1] : half_value_q[0];
  assign winner_normal = take_high ? normal[1] : normal[0];

  logic        pivot_valid_q;
  logic        pivot_context_q;
  logic [17:0] pivot_value_q;
  logic [1:0][2:0] pivot_q;
  logic [1:0]  parity_q;
  logic [17:0] reciprocal_x_q;
  logic [4:0]  reciprocal_shift_q;
  logic        reciprocal_positive_q;
  logic        winner_clk;

  lmus_clock_gate u_winner_gate (
    .clk     (clk),
    .enable  (found || core_rst),
    .scan_en (scan_en),
    .gclk    (winner_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pivot_valid_q <= 1'b0;
      pivot_q       <= '0;
      parity_q      <= '0;
    end else begin
      pivot_valid_q <= found;
      if (found) begin
        pivot_q[half_context_q]  <= winner;
        parity_q[half_context_q] <= !starting[half_context_q] && !parity_q[half_context_q];
      end
    end
  end

  always_ff @(posedge winner_clk) begin
    pivot_context_q  <= half_context_q;
    pivot_value_q    <= winner_value;
    reciprocal_x_q        <= winner_normal[17:0];
    reciprocal_shift_q    <= winner_normal[22:18];
    reciprocal_positive_q <= !winner_value[17] && |winner_value[16:0];
  end

  assign pivot         = pivot_q;
  assign pivot_valid   = pivot_valid_q;
  assign pivot_context = pivot_context_q;
  assign pivot_value   = pivot_value_q;

  // reciprocal seed and Newton step
  logic        seed_valid_q;
  logic [16:0] seed_q;
  logic [17:0] seed_x_q;
  logic [4:0]  seed_shift_q;
  logic        seed_positive_q;
  logic        seed_clk;

  lmus_clock_gate u_seed_gate (
    .clk     (clk),
    .enable  (pivot_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (seed_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      seed_valid_q <= 1'b0;
    else
      seed_valid_q <= pivot_valid_q;
  end

  always_ff @(posedge seed_clk) begin
    seed_q          <= lmus_tables_pkg::recip_seed(reciprocal_x_q[16:10]);
    seed_x_q        <= reciprocal_x_q;
    seed_shift_q    <= reciprocal_shift_q;
    seed_positive_q <= reciprocal_positive_q;
  end

  logic [34:0] first_product;
  assign first_product = 35'(seed_x_q) * 35'(seed_q);

  logic        first_valid_q;
  logic [17:0] first_quotient_q;
  logic        first_carry_q;
  logic [16:0] first_seed_q;
  logic [4:0]  first_shift_q;
  logic        first_positive_q;
  logic        first_clk;

  lmus_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (seed_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      first_valid_q <= 1'b0;
    else
      first_valid_q <= seed_valid_q;
  end

  always_ff @(posedge first_clk) begin
    first_quotient_q <= first_product[34:17];
    first_carry_q    <= first_product[16] && (|first_product[15:0] || first_product[17]);
    first_seed_q     <= seed_q;
    first_shift_q    <= seed_shift_q;
    first_positive_q <= seed_positive_q;
  end

  logic        error_valid_q;
  logic [18:0] error_q;
  logic [16:0] error_seed_q;
  logic [4:0]  error_shift_q;
  logic        error_positive_q;
  logic        error_clk;

  lmus_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (first_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      error_valid_q <= 1'b0;
    else
      error_valid_q <= first_valid_q;
  end

  always_ff @(posedge error_clk) begin
    error_q          <= 19'h40000 - 19'(first_quotient_q) - 19'(first_carry_q);
    error_seed_q     <= first_seed_q;
    error_shift_q    <= first_shift_q;
    error_positive_q <= first_positive_q;
  end

  logic [35:0] second_product;
  assign second_product = 36'(error_seed_q) * 36'(error_q);

  logic        second_valid_q;
  logic [18:0] second_quotient_q;
  logic        second_carry_q;
  logic [4:0]  second_shift_q;
  logic        second_positive_q;
  logic        second_clk;

  lmus_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (error_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      second_valid_q <= 1'b0;
    else
      second_valid_q <= error_valid_q;
  end

  always_ff @(posedge second_clk) begin
    second_quotient_q <= second_product[35:17];
    second_carry_q    <= second_product[16] && (|second_product[15:0] || second_product[17]);
    second_shift_q    <= error_shift_q;
    second_positive_q <= error_positive_q;
  end

  logic [19:0] mantissa;
  assign mantissa = 20'(second_quotient_q) + 20'(second_carry_q);

  logic [17:0] mantissa_q;
  logic [4:0]  shift_q;
  logic        mantissa_clk;

  lmus_clock_gate u_mantissa_gate (
    .clk     (clk),
    .enable  (second_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    if (!second_positive_q) begin
      mantissa_q <= 18'd0;
      shift_q    <= 5'd0;
    end else begin
      mantissa_q <= mantissa > 20'h20000 ? 18'h20000 : mantissa[17:0];
      shift_q    <= second_shift_q;
    end
  end

  // column capture with saturating conjugate
  logic [1:0][7:0] captured_q;
  logic [1:0][7:0] picked_q;
  logic [1:0][7:0] capture_set;
  logic [1:0][7:0] pick_set;
  logic [35:0]     column_word [2][2][8];
  logic [35:0]     scale_word [2][2][8];

  logic [LANES-1:0]       capture_hit;
  logic [LANES-1:0]       capture_context;
  logic [LANES-1:0][2:0]  capture_position;
  logic [LANES-1:0][35:0] capture_data;

  for (genvar l = 0; l < LANES; l++) begin : g_capture
    logic        owner;
    logic [5:0]  pair;
    logic [2:0]  own;
    logic        low_hit;
    logic        high_hit;
    logic [17:0] negated;

    assign owner  = result_tag[l][5];
    assign pair     = members(result_tag[l][4:0]);
    assign own      = pivot_q[owner];
    assign low_hit  = pair[5:3] == own;
    assign high_hit = pair[2:0] == own;
    assign negated  = result[l][35:18] == 18'h20000 ? 18'h1FFFF : 18'(-signed'(result[l][35:18]));

    assign capture_hit[l]      = result_valid[l] && active[owner] && step_cycle[owner] <= 4'd8
                              && (low_hit || high_hit);
    assign capture_context[l]  = owner;
    assign capture_position[l] = low_hit ? pair[2:0] : pair[5:3];
    assign capture_data[l]     = low_hit ? {negated, result[l][17:0]} : result[l];
  end

  // scaling picks in step cycles 6 to 9
  logic       pick_context;
  logic       pick_go;
  logic [7:0] pick_ready;
  logic [1:0] pick_valid;
  logic [1:0][2:0] pick_position;

  assign pick_context = active[1] && step_cycle[1] >= 4'd6 && step_cycle[1] <= 4'd9;
  assign pick_go      = active[pick_context] && step_cycle[pick_context] >= 4'd6
                     && step_cycle[pick_context] <= 4'd9;
  assign pick_ready   = captured_q[pick_context] & ~picked_q[pick_context];

  always_comb begin
    logic [7:0] left;
    left = pick_go ? pick_ready : 8'd0;
    for (int k = 0; k < 2; k++) begin
      pick_valid[k]    = 1'b0;
      pick_position[k] = 3'd0;
      for (int i = 7; i >= 0; i--)
        if (left[i]) begin
          pick_valid[k]    = 1'b1;
          pick_position[k] = 3'(i);
        end
      if (pick_valid[k])
        left[pick_position[k]] = 1'b0;
    end
  end

  always_comb begin
    capture_set = '0;
    pick_set    = '0;
    for (int l = 0; l < LANES; l++)
      if (capture_hit[l])
        capture_set[capture_context[l]][capture_position[l]] = 1'b1;
    for (int k = 0; k < 2; k++)
      if (pick_valid[k])
        pick_set[pick_context][pick_position[k]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      captured_q <= '0;
      picked_q   <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (found && half_context_q == 1'(c)) begin
          captured_q[c] <= capture_set[c];
          picked_q[c]   <= pick_set[c];
        end else begin
          captured_q[c] <= captured_q[c] | capture_set[c];
          picked_q[c]   <= picked_q[c] | pick_set[c];
        end
      end
    end
  end

  // column buffers by step parity
  logic [1:0]       scale_write;
  logic [1:0]       scale_write_context;
  logic [1:0][2:0]  scale_write_position;
  logic [1:0][35:0] scale_write_data;

  for (genvar c = 0; c < 2; c++) begin : g_buffer_context
    for (genvar p = 0; p < 2; p++) begin : g_buffer_parity
      for (genvar i = 0; i < 8; i++) begin : g_buffer_position
        logic [LANES-1:0] column_hit;
        logic [35:0]      column_data;
        logic [35:0]      column_q;
        logic [35:0]      scale_q;
        logic             column_clk;

        for (genvar l = 0; l < LANES; l++) begin : g_column_port
          assign column_hit[l] = capture_hit[l] && capture_context[l] == 1'(c) && capture_position[l] == 3'(i)
                              && parity_q[c] == 1'(p);
        end

        always_comb begin
          column_data = capture_data[0];
          for (int l = 1; l < LANES; l++)
            if (column_hit[l])
              column_data = capture_data[l];
        end

        lmus_clock_gate u_column_gate (
          .clk     (clk),
          .enable  (|column_hit || core_rst),
          .scan_en (scan_en),
          .gclk    (column_clk)
        );

        always_ff @(posedge column_clk)
          column_q <= column_data;

        // the last position is never a row of an update, so it keeps no scaled entry
        if (i < 7) begin : g_scale
          logic [1:0]  scale_hit;
          logic [35:0] scale_data;
          logic        scale_clk;

          for (genvar k = 0; k < 2; k++) begin : g_scale_port
            assign scale_hit[k] = scale_write[k] && scale_write_context[k] == 1'(c)
                               && scale_write_position[k] == 3'(i) && parity_q[c] == 1'(p);
          end

          assign scale_data = scale_hit[1] ? scale_write_data[1] : scale_write_data[0];

          lmus_clock_gate u_scale_gate (
            .clk     (clk),
            .enable  (|scale_hit || core_rst),
            .scan_en (scan_en),
            .gclk    (scale_clk)
          );

          always_ff @(posedge scale_clk)
            scale_q <= scale_data;
        end else begin : g_no_scale
          assign scale_q = '0;
        end

        assign column_word[c][p][i] = column_q;
        assign scale_word[c][p][i]  = scale_q;
      end
    end
  end

  // A column read of the first step gets zero operands, so the lane passes the entry through.
  for (genvar l = 0; l < LANES; l++) begin : g_operand
    assign operand_scale[l] = operand_read[l] ? 36'd0
                            : scale_word[operand_context[l]][operand_parity[l]][operand_row[l]];
    assign operand_entry[l] = operand_read[l] ? 36'd0
                            : column_word[operand_context[l]][operand_parity[l]][operand_column[l]];
  end

  // scaling and diagonal pipes
  for (genvar k = 0; k < 2; k++) begin : g_pipe
    logic        pick_valid_q;
    logic        pick_context_q;
    logic [2:0]  pick_position_q;
    logic [4:0]  pick_shift_q;
    logic [35:0] pick_column_q;
    logic        pick_clk;

    lmus_clock_gate u_pick_gate (
      .clk     (clk),
      .enable  (pick_valid[k] || core_rst),
      .scan_en (scan_en),
      .gclk    (pick_clk)
    );

    always_ff @(posedge clk) begin
      if (core_rst)
        pick_valid_q <= 1'b0;
      else
        pick_valid_q <= pick_valid[k];
    end

    always_ff @(posedge pick_clk) begin
      pick_context_q  <= pick_context;
      pick_position_q <= pick_position[k];
      pick_shift_q    <= shift_q;
      pick_column_q   <= column_word[pick_context][parity_q[pick_context]][pick_position[k]];
    end

    logic signed [18:0] mantissa_signed;
    assign mantissa_signed = signed'({1'b0, mantissa_q});

    logic        product_valid_q;
    logic        product_context_q;
    logic [2:0]  product_position_q;
    logic [4:0]  product_shift_q;
    logic [35:0] product_column_q;
    logic [36:0] product_re_q;
    logic [36:0] product_im_q;
    logic        product_clk;

    lmus_clock_gate u_product_gate (
      .clk     (clk),
      .enable  (pick_valid_q || core_rst),
      .scan_en (scan_en),
      .gclk    (product_clk)
    );

    always_ff @(posedge clk) begin
      if (core_rst)
        product_valid_q <= 1'b0;
      else
        product_valid_q <= pick_valid_q;
    end

    always_ff @(posedge product_clk) begin
      product_context_q  <= pick_context_q;
      product_position_q <= pick_position_q;
      product_shift_q    <= pick_shift_q;
      product_column_q   <= pick_column_q;
      product_re_q       <= 37'(signed'(pick_column_q[17:0]) * mantissa_signed);
      product_im_q       <= 37'(signed'(pick_column_q[35:18]) * mantissa_signed);
    end

    logic [35:0] scaled;
    assign scaled = {scale_round(product_im_q, product_shift_q), scale_round(product_re_q, product_shift_q)};

    assign scale_write[k]          = product_valid_q;
    assign scale_write_context[k]  = product_context_q;
    assign scale_write_position[k] = product_position_q;
    assign scale_write_data[k]     = scaled;

    logic        scaled_valid_q;
    logic        scaled_context_q;
    logic [2:0]  scaled_position_q;
    logic [35:0] scaled_value_q;
    logic [35:0] scaled_column_q;
    logic        scaled_clk;

    lmus_clock_gate u_scaled_gate (
      .clk     (clk),
      .enable  (product_valid_q || core_rst),
      .scan_en (scan_en),
      .gclk    (scaled_clk)
    );

    always_ff @(posedge clk) begin
      if (core_rst)
        scaled_valid_q <= 1'b0;
      else
        scaled_valid_q <= product_valid_q;
    end

    always_ff @(posedge scaled_clk) begin
      scaled_context_q  <= product_context_q;
      scaled_position_q <= product_position_q;
      scaled_value_q    <= scaled;
      scaled_column_q   <= product_column_q;
    end

    logic [18:0] term_re;
    logic [18:0] term_im;

    assign term_re = product_term(scaled_value_q[17:0], scaled_column_q[17:0]);
    assign term_im = product_term(scaled_value_q[35:18], scaled_column_q[35:18]);

    logic        update_valid_q;
    logic        update_context_q;
    logic [2:0]  update_position_q;
    logic [17:0] update_diagonal_q;
    logic [17:0] update_re_q;
    logic [17:0] update_im_q;
    logic [1:0]  update_carry_q;
    logic        update_clk;

    lmus_clock_gate u_update_gate (
      .clk     (clk),
      .enable  (scaled_valid_q || core_rst),
      .scan_en (scan_en),
      .gclk    (update_clk)
    );

    always_ff @(posedge clk) begin
      if (core_rst)
        update_valid_q <= 1'b0;
      else
        update_valid_q <= scaled_valid_q;
    end

    always_ff @(posedge update_clk) begin
      update_context_q  <= scaled_context_q;
      update_position_q <= scaled_position_q;
      update_diagonal_q <= diagonal[scaled_context_q][scaled_position_q];
      update_re_q       <= term_re[18:1];
      update_im_q       <= term_im[18:1];
      update_carry_q    <= {term_im[0], term_re[0]};
    end

    assign diag_we[k]       = update_valid_q;
    assign diag_context[k]  = update_context_q;
    assign diag_position[k] = update_position_q;
    assign diag_data[k]     = saturate(38'(signed'(update_diagonal_q)) - 38'(signed'(update_re_q))
                                     - 38'(signed'(update_im_q)) - 38'(update_carry_q[0])
                                     - 38'(update_carry_q[1]));
  end

  // read by the assertions alone, so synthesis drops it. The synchronized reset starts random and acts from the
  // second edge, so the assertions wait for a reset to be seen, and a two-state bit starts at 0 where logic is random.
  bit reset_seen_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      reset_seen_q <= 1'b1;
  end

  // column complete by step cycle 10
  for (genvar c = 0; c < 2; c++) begin : g_check
    assert property (@(posedge clk) disable iff (core_rst || !reset_seen_q)
      active[c] && !starting[c] && step_cycle[c] == 4'd10 |-> picked_q[c] == remain[c]);
  end

endmodule
