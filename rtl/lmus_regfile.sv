module lmus_regfile #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,

  input  logic                        load_we,
  input  logic                        load_context,
  input  logic [5:0]                  load_entry,
  input  logic [35:0]                 load_data,

  input  logic [LANES-1:0]            lane_we,
  input  logic [LANES-1:0]            lane_context,
  input  logic [LANES-1:0][4:0]       lane_pair,
  input  logic [LANES-1:0][35:0]      lane_data,

  input  logic [1:0]                  diag_we,
  input  logic [1:0]                  diag_context,
  input  logic [1:0][2:0]             diag_position,
  input  logic [1:0][17:0]            diag_data,

  input  logic [LANES-1:0]            read_context,
  input  logic [LANES-1:0][4:0]       read_pair,
  output logic [LANES-1:0][35:0]      read_data,

  output logic [1:0][7:0][17:0]       diagonal
);

  // entry (k, m) in row-major order
  function automatic int row_of(input int e);
    int k;
    int first;
    k = 0;
    first = 0;
    while (e >= first + 8 - k) begin
      first = first + 8 - k;
      k = k + 1;
    end
    return k;
  endfunction

  function automatic int column_of(input int e);
    int k;
    int first;
    k = 0;
    first = 0;
    while (e >= first + 8 - k) begin
      first = first + 8 - k;
      k = k + 1;
    end
    return k + e - first;
  endfunction

  function automatic int pair_of(input int k, input int m);
    return 7 * k - k * (k - 1) / 2 + m - k - 1;
  endfunction

  logic [35:0] pair_word [2][32];

  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar e = 0; e < 36; e++) begin : g_entry
      localparam int K = row_of(e);
      localparam int M = column_of(e);

      logic load_hit;

      assign load_hit = load_we && load_context == 1'(c) && load_entry == 6'(e);

      if (K == M) begin : g_diag
        logic [1:0]  pivot_hit;
        logic        write;
        logic [17:0] data;

        for (genvar d = 0; d < 2; d++) begin : g_port
          assign pivot_hit[d] = diag_we[d] && diag_context[d] == 1'(c) && diag_position[d] == 3'(K);
        end

        assign write = load_hit || |pivot_hit;

        always_comb begin
          data = load_data[17:0];
          if (pivot_hit[0])
            data = diag_data[0];
          else if (pivot_hit[1])
            data = diag_data[1];
        end

        // one gate per quarter of the slices
        for (genvar q = 0; q < 2; q++) begin : g_quarter
          logic       quarter_clk;
          logic [8:0] word_q;

          lmus_clock_gate u_gate (
            .clk     (clk),
            .enable  (write || core_rst),
            .scan_en (scan_en),
            .gclk    (quarter_clk)
          );

          always_ff @(posedge quarter_clk)
            word_q <= data[9*q +: 9];
        end

        assign diagonal[c][K] = {g_quarter[1].word_q, g_quarter[0].word_q};
      end else begin : g_pair
        localparam int O = pair_of(K, M);

        logic [LANES-1:0] lane_hit;
        logic             write;
        logic [35:0]      data;

        for (genvar l = 0; l < LANES; l++) begin : g_port
          assign lane_hit[l] = lane_we[l] && lane_context[l] == 1'(c) && lane_pair[l] == 5'(O);
        end

        assign write = load_hit || |lane_hit;

        always_comb begin
          data = load_data;
          for (int l = 0; l < LANES; l++)
            if (lane_hit[l])
              data = lane_data[l];
        end

        for (genvar q = 0; q < 4; q++) begin : g_quarter
          logic       quarter_clk;
          logic [8:0] word_q;

          lmus_clock_gate u_gate (
            .clk     (clk),
            .enable  (write || core_rst),
            .scan_en (scan_en),
            .gclk    (quarter_clk)
          );

          always_ff @(posedge quarter_clk)
            word_q <= data[9*q +: 9];
        end

        assign pair_word[c][O] = {g_quarter[3].word_q, g_quarter[2].word_q, g_quarter[1].word_q, g_quarter[0].word_q};
      end
    end
  end

  // unused pair indices
  for (genvar c = 0; c < 2; c++) begin : g_unused
    for (genvar o = 28; o < 32; o++) begin : g_pair
      assign pair_word[c][o] = 36'd0;
    end
  end

  // lane read ports
  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign read_data[l] = pair_word[read_context[l]][read_pair[l]];
  end

endmodule
