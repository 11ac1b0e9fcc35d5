module lmus_seq #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [63:0]            cmd_data,

  input  logic [15:0]            half_valid,
  input  logic [15:0]            half_complete,
  input  logic [255:0]           half_tag,
  input  logic [15:0]            half_retired,
  input  logic                   newest_valid,
  input  logic [15:0]            newest_slot,
  input  logic                   newest_retired,
  input  logic                   hold_valid,
  input  logic [15:0]            hold_slot,
  input  logic                   hold_retired,
  output logic                   release_ok,

  output logic                   now_valid,
  output logic [15:0]            now_slot,
  output logic                   now_step,
  input  logic                   seen_valid,
  input  logic [15:0]            seen_slot,

  output logic                   grp_valid,
  output logic                   grp_set,
  output logic [15:0]            grp_slot,
  output logic [7:0]             grp_tag,
  output logic [3:0]             grp_nfield,
  output logic [3:0]             grp_n,
  output logic [63:0]            grp_ids,
  output logic                   grp_malformed,
  output logic                   grp_old,

  output logic                   piv_valid,
  output logic                   piv_set,
  output logic [2:0]             piv_sub,
  output logic [2:0]             piv_step,
  output logic [2:0]             piv_pos,
  output logic [17:0]            piv_d,
  output logic [17:0]            piv_s2,

  output logic                   end_valid,
  output logic                   end_set,
  output logic                   end_missing,
  input  logic [1:0]             set_busy,

  input  logic                   pt_we,
  input  logic [3:0]             pt_addr,
  input  logic [31:0]            pt_wdata,
  input  logic [3:0]             pt_wstrb,
  output logic [31:0]            pt_rdata,

  output logic                   ev_malformed,
  output logic                   ev_old_slot,
  output logic                   ev_missing,

  output logic                   load_start,
  output logic                   load_context,
  output logic [2:0]             load_bank,
  output logic                   load_half,
  output logic [3:0]             load_count,
  output logic [31:0]            load_index,
  input  logic                   load_done,
  input  logic [17:0]            load_s2,

  output logic [3:0]             frame,
  output logic [1:0]             active,
  output logic [1:0]             starting,
  output logic [1:0]             slot,
  output logic [1:0][7:0]        remain,
  input  logic [1:0][2:0]        pivot,
  input  logic                   pivot_valid,
  input  logic                   pivot_context,
  input  logic [17:0]            pivot_value,

  output logic [LANES-1:0]       issue_valid,
  output logic [LANES-1:0]       issue_context,
  output logic [LANES-1:0]       issue_parity,
  output logic [LANES-1:0]       issue_read,
  output logic [LANES-1:0][4:0]  issue_pair,
  output logic [LANES-1:0][2:0]  issue_row,
  output logic [LANES-1:0][2:0]  issue_column,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][5:0]  result_tag
);

  function automatic logic newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = a - b;
    return distance != 16'd0 && !distance[15];
  endfunction

  // age of a stored count against the newest count received, read modulo 2^16 (see the ingest)
  function automatic logic aged(input logic [15:0] now, input logic [15:0] stored);
    logic [15:0] age;
    age = now - stored;
    return age[15];
  endfunction

  function automatic logic [4:0] pair_of(input int i, input int j);
    return 5'(7 * i - i * (i - 1) / 2 + j - i - 1);
  endfunction

  // pair masks
  function automatic logic [27:0] pairs_within(input logic [7:0] positions);
    logic [27:0] mask;
    mask = '0;
    for (int i = 0; i < 7; i++)
      for (int j = i + 1; j < 8; j++)
        mask[pair_of(i, j)] = positions[i] && positions[j];
    return mask;
  endfunction

  function automatic logic [27:0] pairs_with(input logic [2:0] p, input logic [7:0] positions);
    logic [27:0] mask;
    mask = '0;
    for (int i = 0; i < 7; i++)
      for (int j = i + 1; j < 8; j++)
        mask[pair_of(i, j)] = (3'(i) == p && positions[j]) || (3'(j) == p && positions[i]);
    return mask;
  endfunction

  function automatic logic [5:0] members(input logic [4:0] pair);
    logic [5:0] found;
    found = 6'd0;
    for (int i = 0; i < 7; i++)
      for (int j = i + 1; j < 8; j++)
        if (pair == pair_of(i, j))
          found = {3'(i), 3'(j)};
    return found;
  endfunction

  function automatic logic [3:0] count_of(input logic [7:0] positions);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++)
      total = total + 4'(positions[i]);
    return total;
  endfunction

  // The pool table takes a write a cycle late, so a command accepted in the cycle of the write still copies
  // the old identifiers.
  logic        table_we_q;
  logic [3:0]  table_addr_q;
  logic [31:0] table_wdata_q;
  logic [3:0]  table_wstrb_q;
  logic [31:0] table_word [16];

  // the address, data and strobes are read only in the cycle after a write request, so they load with it alone
  logic request_clk;

  lmus_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (pt_we || core_rst),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      table_we_q <= 1'b0;
    else
      table_we_q <= pt_we;
  end

  always_ff @(posedge request_clk) begin
    table_addr_q  <= pt_addr;
    table_wdata_q <= pt_wdata;
    table_wstrb_q <= pt_wstrb;
  end

  for (genvar w = 0; w < 16; w++) begin : g_table
    logic        write;
    logic        table_clk;
    logic [31:0] word_q;

    assign write = table_we_q && table_addr_q == 4'(w);

    lmus_clock_gate u_gate (
      .clk     (clk),
      .enable  (write || core_rst),
      .scan_en (scan_en),
      .gclk    (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (core_rst)
        word_q <= 32'd0;
      else
        for (int b = 0; b < 4; b++)
          if (table_wstrb_q[b])
            word_q[8*b +: 8] <= table_wdata_q[8*b +: 8];
    end

    assign table_word[w] = word_q;
  end

  assign pt_rdata = table_word[pt_addr];

  // command input register
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [2:0]  count_q;
  logic        accept;
  logic        in_clk;

  assign cmd_ready = !core_rst && !(count_q[2] || (count_q == 3'd3 && in_valid_q));
  assign accept    = cmd_valid && cmd_ready;

  lmus_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (accept || core_rst),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= accept;
  end

  always_ff @(posedge in_clk)
    in_data_q <= cmd_data;

  // newest slot count received, from a command that is neither malformed nor old or a header with a good start code
  logic        now_valid_q;
  logic [15:0] now_q;
  logic        take_command;
  logic        command_beyond;
  logic        header_beyond;
  logic        now_clk;

  assign command_beyond = !now_valid_q || newer(in_data_q[63:48], now_q);
  assign header_beyond  = !now_valid_q || newer(seen_slot, now_q);
  assign now_step       = (take_command && command_beyond) || (seen_valid && header_beyond);

  lmus_clock_gate u_now_gate (
    .clk     (clk),
    .enable  (now_step || core_rst),
    .scan_en (scan_en),
    .gclk    (now_clk)
  );

  // both beyond the newest count lie within 32767 slots above it, so they compare directly
  always_ff @(posedge now_clk) begin
    if (core_rst) begin
      now_valid_q <= 1'b0;
      now_q       <= 16'd0;
    end else begin
      now_valid_q <= 1'b1;
      if (take_command && command_beyond && !(seen_valid && header_beyond && newer(seen_slot, in_data_q[63:48])))
        now_q <= in_data_q[63:48];
      else
        now_q <= seen_slot;
    end
  end

  assign now_valid = now_valid_q;
  assign now_slot  = now_q;

  // checks and identifier copy
  logic [31:0] in_index;
  logic [3:0]  in_n;
  logic [15:0] in_slot;
  logic        in_duplicate;
  logic        in_malformed;
  logic        in_old;
  logic        in_good;
  logic [3:0]  in_count;
  logic [63:0] in_ids;
  logic        last_valid_q;
  logic [15:0] last_slot_q;
  logic        last_retired_q;
  logic        last_retired;
  logic        in_beyond;

  assign in_index = in_data_q[31:0];
  assign in_n     = in_data_q[35:32];
  assign in_slot  = in_data_q[63:48];

  always_comb begin
    in_duplicate = 1'b0;
    for (int k = 0; k < 8; k++)
      for (int l = k + 1; l < 8; l++)
        if (4'(l) < in_n && in_index[4*k +: 4] == in_index[4*l +: 4])
          in_duplicate = 1'b1;
  end

  assign in_malformed = in_n > 4'd8 || in_data_q[39:36] != 4'd0 || in_duplicate;
  assign last_retired = last_retired_q || aged(now_q, last_slot_q);
  assign in_beyond    = now_valid_q && newer(in_slot, now_q);
  assign in_old       = last_valid_q && !last_retired && !in_beyond && newer(last_slot_q, in_slot);
  assign in_good      = !in_malformed && !in_old;
  assign take_command = in_valid_q && in_good;
  assign in_count     = in_good ? in_n : 4'd0;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [3:0]  index;
      logic [31:0] word;
      index = in_index[4*k +: 4];
      word  = table_word[{in_slot[1:0], index[3:2]}];
      in_ids[8*k +: 8] = 4'(k) < in_count ? word[8*index[1:0] +: 8] : 8'd0;
    end
  end

  logic last_clk;

  lmus_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (take_command || now_step || core_rst),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (core_rst) begin
      last_valid_q   <= 1'b0;
      last_slot_q    <= 16'd0;
      last_retired_q <= 1'b0;
    end else if (take_command) begin
      last_valid_q   <= 1'b1;
      last_slot_q    <= in_slot;
      last_retired_q <= 1'b0;
    end else begin
      last_retired_q <= last_retired;
    end
  end

  // command queue
  logic [1:0]  write_q;
  logic [1:0]  head_q;
  logic        pop;
  logic [15:0] entry_slot [4];
  logic [7:0]  entry_tag [4];
  logic [3:0]  entry_nfield [4];
  logic [3:0]  entry_count [4];
  logic [31:0] entry_index [4];
  logic [63:0] entry_ids [4];
  logic [3:0]  entry_malformed;
  logic [3:0]  entry_old;
  logic [3:0]  entry_retired;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [15:0] command_slot_q;
    logic [7:0]  tag_q;
    logic [3:0]  nfield_q;
    logic [3:0]  users_q;
    logic [31:0] index_q;
    logic [63:0] ids_q;
    logic        malformed_q;
    logic        old_q;
    logic        retired_q;
    logic        retire_clk;

    assign write = in_valid_q && write_q == 2'(e);

    lmus_clock_gate u_gate (
      .clk     (clk),
      .enable  (write || core_rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      command_slot_q      <= in_slot;
      tag_q       <= in_data_q[47:40];
      nfield_q    <= in_n;
      users_q     <= in_count;
      index_q     <= in_index;
      ids_q       <= in_ids;
      malformed_q <= in_malformed;
      old_q       <= in_old;
    end

    assign entry_slot[e]      = command_slot_q;
    assign entry_tag[e]       = tag_q;
    assign entry_nfield[e]    = nfield_q;
    assign entry_count[e]     = users_q;
    assign entry_index[e]     = index_q;
    assign entry_ids[e]       = ids_q;
    assign entry_malformed[e] = malformed_q;
    assign entry_old[e]       = old_q;

    lmus_clock_gate u_retire_gate (
      .clk     (clk),
      .enable  (write || now_step || core_rst),
      .scan_en (scan_en),
      .gclk    (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      if (core_rst || write)
        retired_q <= 1'b0;
      else
        retired_q <= entry_retired[e];
    end

    assign entry_retired[e] = retired_q || aged(now_q, command_slot_q);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_q <= 2'd0;
      head_q  <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (in_valid_q)
        write_q <= write_q + 2'd1;
      if (pop)
        head_q <= head_q + 2'd1;
      count_q <= count_q + 3'(in_valid_q) - 3'(pop);
    end
  end

  // contexts
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] LOADED  = 3'd2;
  localparam logic [2:0] START   = 3'd3;
  localparam logic [2:0] RUN     = 3'd4;

  logic [2:0]  state_q [2];
  logic [1:0]  context_set_q;
  logic [2:0]  context_sub_q [2];
  logic [17:0] context_s2_q [2];
  logic [1:0]  slot_q;
  logic [7:0]  remain_q [2];
  logic [2:0]  step_q [2];
  logic [27:0] todo_q [2];
  logic [27:0] pending_q [2];
  logic [1:0]  level_q;
  logic [1:0]  first_q;
  logic [3:0]  frame_q;

  logic [1:0]  busy;
  logic [1:0]  idle;
  logic [1:0][3:0] step_cycle;
  logic [1:0]  pivot_event;

  always_ff @(posedge clk) begin
    if (core_rst)
      frame_q <= 4'd0;
    else
      frame_q <= frame_q + 4'd1;
  end

  for (genvar c = 0; c < 2; c++) begin : g_context_view
    assign busy[c]        = state_q[c] == START || state_q[c] == RUN;
    assign idle[c]        = state_q[c] == IDLE;
    assign step_cycle[c]  = frame_q ^ {slot_q[c], 3'b000};
    assign pivot_event[c] = pivot_valid && pivot_context == 1'(c);
    assign active[c]      = busy[c];
    assign starting[c]    = state_q[c] == START;
    assign remain[c]      = remain_q[c];
  end

  assign frame = frame_q;
  assign slot  = slot_q;

  logic [1:0]  set_active_q;
  logic [1:0]  set_done_q;
  logic [1:0]  set_missing_q;
  logic [1:0]  set_real_q;
  logic [15:0] set_slot_q [2];
  logic [1:0]  set_retired;
  logic [1:0]  set_outstanding_q [2];
  logic [1:0]  set_end;
  logic        end_pick;
  logic [1:0]  context_finish;

  // head of the queue
  logic        head_valid;
  logic        head_started_q;
  logic        head_set_q;
  logic [2:0]  head_sub_q;
  logic        next_set_q;
  logic [15:0] head_slot;
  logic        head_retired;
  logic [3:0]  head_count;
  logic [7:0]  block_ready;
  logic [7:0]  block_left;
  logic        head_missing;
  logic        loading;
  logic        group_start;
  logic        subband_start;
  logic        allocate;

  assign head_valid = count_q != 3'd0;
  assign head_slot  = entry_slot[head_q];
  assign head_retired = entry_retired[head_q];
  assign head_count = entry_count[head_q];
  assign loading    = state_q[0] == LOADING || state_q[1] == LOADING || load_start;

  for (genvar b = 0; b < 8; b++) begin : g_block
    localparam int H0 = 2 * b;

    logic [3:0] half;
    assign half = 4'(H0) | {3'd0, head_slot[0]};
    assign block_ready[b] = half_valid[half] && half_complete[half] && !half_retired[half] && !head_retired
                         && half_tag[16*half +: 16] == head_slot;
    assign block_left[b]  = 4'(b) >= {1'b0, head_sub_q};
  end

  assign group_start   = head_valid && !head_started_q && !set_busy[next_set_q] && !set_active_q[next_set_q];
  // the blocks of a retired slot can no longer arrive
  assign head_missing  = head_valid && head_started_q
                      && (head_retired || (newest_valid && !newest_retired && newer(newest_slot, head_slot)))
                      && |(block_left & ~block_ready);
  assign subband_start = head_valid && head_started_q && !head_missing && block_ready[head_sub_q]
                      && (idle[0] || idle[1]) && !loading;
  assign allocate      = idle[0] ? 1'b0 : 1'b1;
  assign pop           = (group_start && head_count == 4'd0) || head_missing
                      || (subband_start && head_sub_q == 3'd7);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_started_q <= 1'b0;
      head_set_q     <= 1'b0;
      head_sub_q     <= 3'd0;
      next_set_q     <= 1'b0;
    end else begin
      if (group_start) begin
        next_set_q     <= !next_set_q;
        head_set_q     <= next_set_q;
        head_sub_q     <= 3'd0;
        head_started_q <= head_count != 4'd0;
      end
      if (subband_start)
        head_sub_q <= head_sub_q + 3'd1;
      if (pop)
        head_started_q <= 1'b0;
    end
  end

  // result sets

  assign set_end[0] = set_active_q[0] && set_done_q[0] && set_outstanding_q[0] == 2'd0;
  assign set_end[1] = set_active_q[1] && set_done_q[1] && set_outstanding_q[1] == 2'd0;
  assign end_pick   = !set_end[0];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic start_here;
    logic issue_here;
    logic finish_here;

    assign start_here  = group_start && next_set_q == 1'(s);
    assign issue_here  = subband_start && head_set_q == 1'(s);
    assign finish_here = (context_finish[0] && context_set_q[0] == 1'(s))
                      || (context_finish[1] && context_set_q[1] == 1'(s));

    logic        slot_clk;
    logic [15:0] group_slot_q;

    lmus_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (start_here || core_rst),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk)
      group_slot_q <= head_slot;

    assign set_slot_q[s] = group_slot_q;

    logic retired_q;
    logic retire_clk;

    lmus_clock_gate u_retire_gate (
      .clk     (clk),
      .enable  (start_here || now_step || core_rst),
      .scan_en (scan_en),
      .gclk    (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      if (core_rst)
        retired_q <= 1'b0;
      else if (start_here)
        retired_q <= head_retired;
      else
        retired_q <= set_retired[s];
    end

    assign set_retired[s] = retired_q || aged(now_q, group_slot_q);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        set_active_q[s]      <= 1'b0;
        set_done_q[s]        <= 1'b0;
        set_missing_q[s]     <= 1'b0;
        set_real_q[s]        <= 1'b0;
        set_outstanding_q[s] <= 2'd0;
      end else begin
        if (start_here) begin
          set_active_q[s]  <= 1'b1;
          set_done_q[s]    <= head_count == 4'd0;
          set_missing_q[s] <= 1'b0;
          set_real_q[s]    <= head_count != 4'd0;
        end else if (set_end[s] && end_pick == 1'(s)) begin
          set_active_q[s] <= 1'b0;
        end
        if (head_set_q == 1'(s) && head_started_q && (head_missing || (subband_start && head_sub_q == 3'd7)))
          set_done_q[s] <= 1'b1;
        if (head_set_q == 1'(s) && head_missing)
          set_missing_q[s] <= 1'b1;
        set_outstanding_q[s] <= set_outstanding_q[s] + 2'(issue_here) - 2'(finish_here);
      end
    end
  end

  // group, pivot and end events
  logic        grp_valid_q;
  logic        grp_set_q;
  logic [15:0] grp_slot_q;
  logic [7:0]  grp_tag_q;
  logic [3:0]  grp_nfield_q;
  logic [3:0]  grp_n_q;
  logic [63:0] grp_ids_q;
  logic        grp_malformed_q;
  logic        grp_old_q;
  logic        grp_clk;

  lmus_clock_gate u_grp_gate (
    .clk     (clk),
    .enable  (group_start || core_rst),
    .scan_en (scan_en),
    .gclk    (grp_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      grp_valid_q <= 1'b0;
    else
      grp_valid_q <= group_start;
  end

  always_ff @(posedge grp_clk) begin
    grp_set_q       <= next_set_q;
    grp_slot_q      <= head_slot;
    grp_tag_q       <= entry_tag[head_q];
    grp_nfield_q    <= entry_nfield[head_q];
    grp_n_q         <= head_count;
    grp_ids_q       <= entry_ids[head_q];
    grp_malformed_q <= entry_malformed[head_q];
    grp_old_q       <= entry_old[head_q];
  end

  assign grp_valid     = grp_valid_q;
  assign grp_set       = grp_set_q;
  assign grp_slot      = grp_slot_q;
  assign grp_tag       = grp_tag_q;
  assign grp_nfield    = grp_nfield_q;
  assign grp_n         = grp_n_q;
  assign grp_ids       = grp_ids_q;
  assign grp_malformed = grp_malformed_q;
  assign grp_old       = grp_old_q;

  logic        piv_valid_q;
  logic        piv_set_q;
  logic [2:0]  piv_sub_q;
  logic [2:0]  piv_step_q;
  logic [2:0]  piv_pos_q;
  logic [17:0] piv_d_q;
  logic [17:0] piv_s2_q;
  logic        piv_clk;

  lmus_clock_gate u_piv_gate (
    .clk     (clk),
    .enable  (pivot_valid || core_rst),
    .scan_en (scan_en),
    .gclk    (piv_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      piv_valid_q <= 1'b0;
    else
      piv_valid_q <= pivot_valid;
  end

  always_ff @(posedge piv_clk) begin
    piv_set_q  <= context_set_q[pivot_context];
    piv_sub_q  <= context_sub_q[pivot_context];
    piv_step_q <= state_q[pivot_context] == START ? 3'd0 : step_q[pivot_context] + 3'd1;
    piv_pos_q  <= pivot[pivot_context];
    piv_d_q    <= pivot_value;
    piv_s2_q   <= context_s2_q[pivot_context];
  end

  assign piv_valid = piv_valid_q;
  assign piv_set   = piv_set_q;
  assign piv_sub   = piv_sub_q;
  assign piv_step  = piv_step_q;
  assign piv_pos   = piv_pos_q;
  assign piv_d     = piv_d_q;
  assign piv_s2    = piv_s2_q;

  logic end_valid_q;
  logic end_set_q;
  logic end_missing_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      end_valid_q   <= 1'b0;
      end_set_q     <= 1'b0;
      end_missing_q <= 1'b0;
    end else begin
      end_valid_q <= |set_end;
      if (|set_end) begin
        end_set_q     <= end_pick;
        end_missing_q <= set_missing_q[end_pick];
      end
    end
  end

  assign end_valid   = end_valid_q;
  assign end_set     = end_set_q;
  assign end_missing = end_missing_q;

  // one-cycle status events
  logic ev_malformed_q;
  logic ev_old_slot_q;
  logic ev_missing_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_malformed_q <= 1'b0;
      ev_old_slot_q  <= 1'b0;
      ev_missing_q   <= 1'b0;
    end else begin
      ev_malformed_q <= in_valid_q && in_malformed;
      ev_old_slot_q  <= in_valid_q && in_old;
      ev_missing_q   <= head_missing;
    end
  end

  assign ev_malformed = ev_malformed_q;
  assign ev_old_slot  = ev_old_slot_q;
  assign ev_missing   = ev_missing_q;

  // loader requests
  logic        load_start_q;
  logic        load_context_q;
  logic [2:0]  load_bank_q;
  logic        load_half_q;
  logic [3:0]  load_count_q;
  logic [31:0] load_index_q;
  logic        load_clk;

  lmus_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (subband_start || core_rst),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      load_start_q <= 1'b0;
    else
      load_start_q <= subband_start;
  end

  always_ff @(posedge load_clk) begin
    load_context_q <= allocate;
    load_bank_q    <= head_sub_q;
    load_half_q    <= head_slot[0];
    load_count_q   <= head_count;
    load_index_q   <= entry_index[head_q];
  end

  assign load_start   = load_start_q;
  assign load_context = load_context_q;
  assign load_bank    = load_bank_q;
  assign load_half    = load_half_q;
  assign load_count   = load_count_q;
  assign load_index   = load_index_q;

  // A context starts in the free phase of the frame only once the other has three positions or fewer left, so
  // that the updates of both contexts always fit the lanes before their deadlines.
  logic [1:0] launch;
  logic [1:0] launch_slot;

  for (genvar c = 0; c < 2; c++) begin : g_launch
    logic other_busy;
    logic admit;

    assign other_busy = busy[1-c];
    assign admit      = !other_busy || count_of(remain_q[1-c]) <= 4'd3;

    always_comb begin
      launch[c]      = 1'b0;
      launch_slot[c] = 1'b0;
      if (state_q[c] == LOADED && admit) begin
        if (other_busy) begin
          launch_slot[c] = !slot_q[1-c];
          launch[c]      = (frame_q ^ {!slot_q[1-c], 3'b000}) == 4'd13;
        end else if (frame_q == 4'd13 || frame_q == 4'd5) begin
          launch_slot[c] = frame_q == 4'd5;
          launch[c]      = 1'b1;
        end
      end
    end
  end

  // Issue candidates are registered by class, column entries first and then the context nearer its deadline.
  // The picks of one cycle are masked out of the next cycle's candidates, which were formed before them.
  logic [1:0][27:0] todo;
  logic [1:0]       read;
  logic [1:0]       parity;
  logic [1:0][27:0] high;
  logic [1:0][27:0] low;
  logic             urgent;
  logic [1:0][27:0] issued;
  logic [1:0][27:0] completed;
  logic [1:0]       starts;

  for (genvar c = 0; c < 2; c++) begin : g_issue_view
    logic       first_step;
    logic [3:0] next_cycle;
    logic [27:0] ready;

    assign first_step = pivot_event[c] && state_q[c] == START;
    assign starts[c]  = first_step;
    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c]) : 28'd0);
    assign read[c]    = first_q[c] || first_step;
    assign parity[c]  = first_step ? 1'b1 : level_q[c];
    assign next_cycle = step_cycle[c] + 4'd1;
    assign ready      = todo[c] & ~pending_q[c];
    assign high[c]    = busy[c] && next_cycle >= 4'd1 && next_cycle <= 4'd4
                      ? ready & pairs_with(pivot[c], remain_q[c]) : 28'd0;
    assign low[c]     = ready & ~high[c];
  end

  assign urgent = busy[1] && step_cycle[1] >= 4'd3 && step_cycle[1] <= 4'd10;

  logic [3:0][27:0] class_q;
  logic [3:0]       class_context_q;
  logic [1:0]       class_parity_q;
  logic [1:0]       class_read_q;
  logic [1:0][27:0] issued_q;

  // with nothing to issue the classes and the issued words are zero and stay so; the enable reads registers and the
  // first step's event rather than the late words that it covers
  logic class_clk;

  lmus_clock_gate u_class_gate (
    .clk     (clk),
    .enable  (|starts || |todo_q[0] || |todo_q[1] || |class_q || |issued_q || core_rst),
    .scan_en (scan_en),
    .gclk    (class_clk)
  );

  always_ff @(posedge class_clk) begin
    if (core_rst) begin
      class_q  <= '0;
      issued_q <= '0;
    end else begin
      class_q  <= {low[!urgent], low[urgent], high[1], high[0]};
      issued_q <= issued;
    end
  end

  always_ff @(posedge clk) begin
    class_context_q <= {!urgent, urgent, 2'b10};
    class_parity_q  <= parity;
    class_read_q    <= read;
  end

  // picks per class, then over classes
  logic [4*LANES-1:0]      slot_valid;
  logic [4*LANES-1:0]      slot_context;
  logic [4*LANES-1:0][4:0] slot_pair;
  logic [LANES-1:0]        pick_valid;
  logic [LANES-1:0]        pick_context;
  logic [LANES-1:0][4:0]   pick_pair;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [27:0] left;
      left = class_q[g] & ~issued_q[class_context_q[g]];
      for (int k = 0; k < LANES; k++) begin
        slot_valid[g*LANES+k]   = 1'b0;
        slot_context[g*LANES+k] = class_context_q[g];
        slot_pair[g*LANES+k]    = 5'd0;
        for (int b = 27; b >= 0; b--)
          if (left[b]) begin
            slot_valid[g*LANES+k] = 1'b1;
            slot_pair[g*LANES+k]  = 5'(b);
          end
        if (slot_valid[g*LANES+k])
          left[slot_pair[g*LANES+k]] = 1'b0;
      end
    end
  end

  always_comb begin
    logic [4*LANES-1:0] left;
    left   = slot_valid;
    issued = '0;
    for (int k = 0; k < LANES; k++) begin
      int taken;
      taken           = 0;
      pick_valid[k]   = 1'b0;
      for (int s = 4 * LANES - 1; s >= 0; s--)
        if (left[s]) begin
          pick_valid[k] = 1'b1;
          taken         = s;
        end
      pick_context[k] = slot_context[taken];
      pick_pair[k]    = slot_pair[taken];
      if (pick_valid[k]) begin
        left[taken] = 1'b0;
        issued[pick_context[k]][pick_pair[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    completed = '0;
    for (int k = 0; k < LANES; k++)
      if (result_valid[k])
        completed[result_tag[k][5]][result_tag[k][4:0]] = 1'b1;
  end

  logic [LANES-1:0]      issue_valid_q;
  logic [LANES-1:0]      issue_context_q;
  logic [LANES-1:0]      issue_parity_q;
  logic [LANES-1:0]      issue_read_q;
  logic [LANES-1:0][4:0] issue_pair_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      issue_valid_q <= '0;
    else
      issue_valid_q <= pick_valid;
    for (int k = 0; k < LANES; k++) begin
      issue_context_q[k] <= pick_context[k];
      issue_parity_q[k]  <= class_parity_q[pick_context[k]];
      issue_read_q[k]    <= class_read_q[pick_context[k]];
      issue_pair_q[k]    <= pick_pair[k];
    end
  end

  assign issue_valid   = issue_valid_q;
  assign issue_context = issue_context_q;
  assign issue_parity  = issue_parity_q;
  assign issue_read    = issue_read_q;
  assign issue_pair    = issue_pair_q;

  for (genvar k = 0; k < LANES; k++) begin : g_issue_members
    logic [5:0] pair;
    assign pair            = members(issue_pair_q[k]);
    assign issue_row[k]    = pair[5:3];
    assign issue_column[k] = pair[2:0];
  end

  // read by the assertions alone, so synthesis drops it. The synchronized reset starts random and acts from the
  // second edge, so the assertions wait for a reset to be seen, and a two-state bit starts at 0 where logic is random.
  bit reset_seen_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      reset_seen_q <= 1'b1;
  end

  // context state
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic [7:0]  remain_after;
    logic        start_load;
    logic        launch_here;
    logic [4:0]  cycles_q;

    logic        level_open;

    assign remain_after      = remain_q[c] & ~(8'd1 << pivot[c]);
    assign level_open        = state_q[c] == RUN && step_cycle[c] == 4'd11;
    assign start_load        = subband_start && allocate == 1'(c);
    assign launch_here       = launch[c] && (c == 0 || !launch[0]);
    assign context_finish[c] = pivot_event[c] && remain_after == 8'd0;

    logic        s2_clk;
    logic [17:0] s2_q;

    lmus_clock_gate u_s2_gate (
      .clk     (clk),
      .enable  ((state_q[c] == LOADING && load_done) || core_rst),
      .scan_en (scan_en),
      .gclk    (s2_clk)
    );

    always_ff @(posedge s2_clk)
      s2_q <= load_s2;

    assign context_s2_q[c] = s2_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        state_q[c]       <= IDLE;
        context_set_q[c] <= 1'b0;
        context_sub_q[c] <= 3'd0;
        slot_q[c]        <= 1'b0;
        remain_q[c]      <= 8'd0;
        step_q[c]        <= 3'd0;
        level_q[c]       <= 1'b0;
        first_q[c]       <= 1'b0;
      end else begin
        if (start_load) begin
          state_q[c]       <= LOADING;
          context_set_q[c] <= head_set_q;
          context_sub_q[c] <= head_sub_q;
          remain_q[c]      <= 8'((9'd1 << head_count) - 9'd1);
        end
        if (state_q[c] == LOADING && load_done)
          state_q[c] <= LOADED;
        if (launch_here) begin
          state_q[c] <= START;
          slot_q[c]  <= launch_slot[c];
        end

        if (pivot_event[c]) begin
          remain_q[c] <= remain_after;
          step_q[c]   <= state_q[c] == START ? 3'd0 : step_q[c] + 3'd1;
          if (state_q[c] == START) begin
            level_q[c] <= 1'b1;
            first_q[c] <= 1'b1;
          end
          state_q[c] <= remain_after == 8'd0 ? IDLE : RUN;
        end

        // the previous level must be issued by step cycle 11, when the next one opens
        if (level_open) begin
          level_q[c] <= step_q[c][0];
          first_q[c] <= 1'b0;
        end
      end
    end

    // updates to issue and in flight; with none of either, nothing in the classes and no level opening, both words
    // are zero and stay so
    logic issue_clk;

    lmus_clock_gate u_issue_gate (
      .clk     (clk),
      .enable  (starts[c] || |todo_q[c] || |pending_q[c] || |class_q || level_open || core_rst),
      .scan_en (scan_en),
      .gclk    (issue_clk)
    );

    logic [27:0] context_todo_q;
    logic [27:0] context_pending_q;

    always_ff @(posedge issue_clk) begin
      if (core_rst) begin
        context_todo_q    <= 28'd0;
        context_pending_q <= 28'd0;
      end else begin
        context_todo_q    <= level_open ? pairs_within(remain_q[c]) : todo[c] & ~issued[c];
        context_pending_q <= (pending_q[c] | issued[c]) & ~completed[c];
      end
    end

    assign todo_q[c]    = context_todo_q;
    assign pending_q[c] = context_pending_q;

    always_ff @(posedge clk) begin
      if (core_rst || pivot_event[c])
        cycles_q <= 5'd0;
      else if (cycles_q != 5'd31)
        cycles_q <= cycles_q + 5'd1;
    end

    assert property (@(posedge clk) disable iff (core_rst || !reset_seen_q)
      state_q[c] == RUN && step_cycle[c] == 4'd11 |-> (todo[c] & ~issued[c]) == 28'd0);
    // elimination step of at most 16 cycles
    assert property (@(posedge clk) disable iff (core_rst || !reset_seen_q)
      state_q[c] == RUN |-> cycles_q < 5'd16);
    assert property (@(posedge clk) disable iff (core_rst || !reset_seen_q)
      state_q[c] == IDLE |-> todo_q[c] == 28'd0 && pending_q[c] == 28'd0);
  end

  // slot release for a held header
  // A retired slot counts as closed. Its queued groups end with missing_block and read no bank, but a running
  // group of a retired slot can't be told from another retired slot, so it holds every retired half.
  logic release_q;
  logic slot_closed;
  logic slot_busy;

  assign slot_closed = hold_retired || (last_valid_q && !last_retired && newer(last_slot_q, hold_slot));

  always_comb begin
    slot_busy = in_valid_q && !hold_retired && !in_beyond && in_slot == hold_slot;
    for (int e = 0; e < 4; e++) begin
      logic [1:0] offset;
      offset = 2'(e) - head_q;
      if ({1'b0, offset} < count_q && entry_count[e] != 4'd0 && !hold_retired && !entry_retired[e]
          && entry_slot[e] == hold_slot)
        slot_busy = 1'b1;
    end
    for (int s = 0; s < 2; s++)
      if (set_active_q[s] && set_real_q[s]
          && (hold_retired ? set_retired[s] : !set_retired[s] && set_slot_q[s] == hold_slot))
        slot_busy = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      release_q <= 1'b0;
    else
      release_q <= hold_valid && slot_closed && !slot_busy;
  end

  assign release_ok = release_q;

endmodule
