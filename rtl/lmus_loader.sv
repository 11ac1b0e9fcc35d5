module lmus_loader (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         load_start,
  input  logic         load_context,
  input  logic [2:0]   load_bank,
  input  logic         load_half,
  input  logic [3:0]   load_count,
  input  logic [31:0]  load_index,
  output logic         load_done,
  output logic [17:0]  load_s2,

  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,
  output logic         wr_ready,

  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic [511:0] bank_rdata,

  output logic         regfile_we,
  output logic         regfile_context,
  output logic [5:0]   regfile_entry,
  output logic [35:0]  regfile_data
);

  localparam logic [6:0] HEADER_WORD = 7'd127;

  // pool row base
  function automatic logic [7:0] row_base(input logic [3:0] i);
    return 8'(16 * int'(i) - int'(i) * (int'(i) - 1) / 2);
  endfunction

  // request sequence, header first
  logic        busy_q;
  logic        header_q;
  logic        context_q;
  logic [2:0]  bank_q;
  logic        half_q;
  logic [3:0]  count_q;
  logic [31:0] index_q;
  logic [2:0]  row_q;
  logic [2:0]  column_q;
  logic        setup_clk;

  lmus_clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (load_start || core_rst),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    context_q <= load_context;
    bank_q    <= load_bank;
    half_q    <= load_half;
    count_q   <= load_count;
    index_q   <= load_index;
  end

  logic       last_item;
  logic [3:0] row_index;
  logic [3:0] column_index;
  logic [3:0] low_index;
  logic [3:0] high_index;
  logic [7:0] pool_entry;

  assign last_item    = !header_q && 4'(row_q) == count_q - 4'd1 && 4'(column_q) == count_q - 4'd1;
  assign row_index    = index_q[4*row_q +: 4];
  assign column_index = index_q[4*column_q +: 4];
  assign low_index    = row_index < column_index ? row_index : column_index;
  assign high_index   = row_index < column_index ? column_index : row_index;
  assign pool_entry   = row_base(low_index) + 8'(high_index - low_index);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q   <= 1'b0;
      header_q <= 1'b0;
      row_q    <= 3'd0;
      column_q <= 3'd0;
    end else if (load_start) begin
      busy_q   <= 1'b1;
      header_q <= 1'b1;
      row_q    <= 3'd0;
      column_q <= 3'd0;
    end else if (busy_q) begin
      header_q <= 1'b0;
      if (last_item)
        busy_q <= 1'b0;
      if (!header_q) begin
        if (4'(column_q) == count_q - 4'd1) begin
          row_q    <= row_q + 3'd1;
          column_q <= row_q + 3'd1;
        end else begin
          column_q <= column_q + 3'd1;
        end
      end
    end
  end

  // bank request
  logic       read_valid_q;
  logic [2:0] read_bank_q;
  logic [7:0] read_addr_q;
  logic       read_header_q;
  logic       read_diagonal_q;
  logic       read_high_q;
  logic       read_conjugate_q;
  logic       read_last_q;
  logic [5:0] read_entry_q;
  logic       read_clk;

  lmus_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (busy_q || core_rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= busy_q;
  end

  always_ff @(posedge read_clk) begin
    read_bank_q      <= bank_q;
    read_addr_q      <= header_q ? {half_q, HEADER_WORD} : {half_q, pool_entry[7:1]};
    read_header_q    <= header_q;
    read_diagonal_q  <= row_q == column_q;
    read_high_q      <= pool_entry[0];
    read_conjugate_q <= row_index > column_index;
    read_last_q      <= last_item;
    read_entry_q     <= 6'(8 * int'(row_q) - int'(row_q) * (int'(row_q) - 1) / 2 + int'(column_q) - int'(row_q));
  end

  // loader reads win over ingest writes
  logic read_hit_write;

  assign read_hit_write = read_valid_q && read_bank_q == wr_bank;
  assign wr_ready       = !read_hit_write;
  assign bank_wdata     = wr_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank_port
    logic read_here;
    logic write_here;

    assign read_here  = read_valid_q && read_bank_q == 3'(b);
    assign write_here = wr_valid && wr_bank == 3'(b) && !read_here;

    assign bank_ce[b]          = read_here || write_here;
    assign bank_we[b]          = write_here;
    assign bank_addr[8*b +: 8] = read_here ? read_addr_q : wr_addr;
  end

  // returned data
  logic       return_valid_q;
  logic [2:0] return_bank_q;
  logic       return_header_q;
  logic       return_diagonal_q;
  logic       return_high_q;
  logic       return_conjugate_q;
  logic       return_last_q;
  logic [5:0] return_entry_q;
  logic       return_clk;

  lmus_clock_gate u_return_gate (
    .clk     (clk),
    .enable  (read_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      return_valid_q <= 1'b0;
    else
      return_valid_q <= read_valid_q;
  end

  always_ff @(posedge return_clk) begin
    return_bank_q      <= read_bank_q;
    return_header_q    <= read_header_q;
    return_diagonal_q  <= read_diagonal_q;
    return_high_q      <= read_high_q;
    return_conjugate_q <= read_conjugate_q;
    return_last_q      <= read_last_q;
    return_entry_q     <= read_entry_q;
  end

  logic        data_valid_q;
  logic        data_header_q;
  logic        data_diagonal_q;
  logic        data_conjugate_q;
  logic        data_last_q;
  logic [5:0]  data_entry_q;
  logic [31:0] data_q;
  logic [63:0] word;
  logic        data_clk;

  assign word = bank_rdata[64*return_bank_q +: 64];

  lmus_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (return_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      data_valid_q <= 1'b0;
    else
      data_valid_q <= return_valid_q;
  end

  always_ff @(posedge data_clk) begin
    data_header_q    <= return_header_q;
    data_diagonal_q  <= return_diagonal_q;
    data_conjugate_q <= return_conjugate_q;
    data_last_q      <= return_last_q;
    data_entry_q     <= return_entry_q;
    data_q           <= return_header_q ? {16'd0, word[39:24]} : return_high_q ? word[63:32] : word[31:0];
  end

  // conversion to working entries
  logic [17:0] s2_q;
  logic [17:0] real_part;
  logic [17:0] imag_part;
  logic [17:0] diagonal;
  logic        s2_clk;

  lmus_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  ((data_valid_q && data_header_q) || core_rst),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk)
    s2_q <= {1'b0, data_q[15:0], 1'b0};

  assign real_part = {data_q[15], data_q[15:0], 1'b0};
  assign imag_part = data_conjugate_q ? 18'(-signed'({data_q[31], data_q[31:16], 1'b0}))
                                      : {data_q[31], data_q[31:16], 1'b0};
  assign diagonal  = real_part + s2_q;

  assign regfile_we      = data_valid_q && !data_header_q;
  assign regfile_context = context_q;
  assign regfile_entry   = data_entry_q;
  assign regfile_data    = data_diagonal_q ? {18'd0, diagonal} : {imag_part, real_part};

  logic done_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      done_q <= 1'b0;
    else
      done_q <= data_valid_q && data_last_q;
  end

  assign load_done = done_q;
  assign load_s2   = s2_q;

endmodule
