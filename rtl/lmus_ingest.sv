module lmus_ingest (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [127:0] gram_data,
  input  logic         gram_last,

  output logic [15:0]  half_valid,
  output logic [15:0]  half_complete,
  output logic [255:0] half_tag,
  output logic [15:0]  half_retired,
  output logic         newest_valid,
  output logic [15:0]  newest_slot,
  output logic         newest_retired,
  output logic         hold_valid,
  output logic [15:0]  hold_slot,
  output logic         hold_retired,
  input  logic         release_ok,

  input  logic         now_valid,
  input  logic [15:0]  now_slot,
  input  logic         now_step,
  output logic         seen_valid,
  output logic [15:0]  seen_slot,

  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_data,
  input  logic         wr_ready,

  output logic         ev_bad_header
);

  localparam logic [15:0] START_CODE = 16'hC35A;
  localparam logic [5:0]  DATA_BEATS = 6'd34;
  localparam logic [6:0]  HEADER_WORD = 7'd127;

  typedef enum logic [2:0] {
    WAIT_HEADER,
    LOOKUP,
    DECIDE,
    HOLD,
    ACCEPT,
    DATA,
    DROP
  } state_t;

  state_t state_q;

  logic [55:0]  header_q;
  logic [15:0]  tag_q;
  logic         tag_valid_q;
  logic [15:0]  newest_q;
  logic         newest_valid_q;
  logic [15:0]  half_valid_q;
  logic [15:0]  half_complete_q;
  logic [15:0]  half_retired_q;
  logic         newest_retired_q;
  logic         header_retired_q;
  logic         bad_header_q;

  logic [127:0] entry [2];
  logic         push_pointer_q;
  logic         pop_pointer_q;
  logic         pop_high_q;
  logic [1:0]   count_q;
  logic [5:0]   beats_q;
  logic [6:0]   word_q;
  logic         last_seen_q;
  logic         header_sent_q;

  logic         wr_valid_q;
  logic         wr_header_q;
  logic [2:0]   wr_bank_q;
  logic [7:0]   wr_addr_q;
  logic [63:0]  wr_data_q;

  // header fields
  logic [2:0]  header_subband;
  logic [15:0] header_sigma;
  logic [15:0] header_slot;
  logic [3:0]  header_half;

  assign header_subband = header_q[18:16];
  assign header_sigma   = header_q[39:24];
  assign header_slot    = header_q[55:40];
  assign header_half    = {header_subband, header_slot[0]};

  // slot counts
  // A stored count is retired once the newest count received is 32768 or more slots past it. The flag is taken
  // before each step of that count, and a step is under 32768 slots, so the age is read modulo 2^16 exactly.
  function automatic logic newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = a - b;
    return distance != 16'd0 && !distance[15];
  endfunction

  function automatic logic aged(input logic [15:0] stored);
    logic [15:0] age;
    age = now_slot - stored;
    return age[15];
  endfunction

  // header checks
  // A received count is newer than a stored one when it is newer than the newest count, or the stored one is
  // retired, or it is newer within the window of 32767 slots below the newest count.
  logic code_good;
  logic sigma_good;
  logic beyond_now;
  logic newer_than_tag;
  logic newer_than_newest;
  logic header_bad;
  logic newest_update;

  assign code_good         = header_q[15:0] == START_CODE;
  assign sigma_good        = !header_sigma[15] && header_sigma != 16'd0;
  assign beyond_now        = now_valid && newer(header_slot, now_slot);
  assign newer_than_tag    = beyond_now || half_retired[header_half] || newer(header_slot, tag_q);
  assign newer_than_newest = beyond_now || newest_retired || newer(header_slot, newest_q);
  assign header_bad        = !code_good || !sigma_good || (tag_valid_q && !newer_than_tag);
  assign newest_update     = state_q == DECIDE && code_good && (!newest_valid_q || newer_than_newest);

  // stream handshake
  logic capture;
  logic header_take;
  logic beat_take;
  logic push;
  logic write_wait;

  assign write_wait = wr_valid_q && !wr_ready;

  always_comb begin
    case (state_q)
      ACCEPT:  gram_ready = 1'b1;
      DROP:    gram_ready = 1'b1;
      DATA:    gram_ready = !last_seen_q && count_q != 2'd2 && !write_wait;
      default: gram_ready = 1'b0;
    endcase
  end

  // a header is checked while it waits on the stream and taken only once accepted or dropped,
  // so a held header keeps gram_ready low
  assign capture     = state_q == WAIT_HEADER && gram_valid;
  assign header_take = state_q == ACCEPT && gram_valid;
  assign beat_take   = state_q == DATA && gram_valid && gram_ready;
  assign push        = beat_take && beats_q != DATA_BEATS;

  // write port feed
  logic word_free;
  logic take_word;
  logic take_header;
  logic pop;
  logic header_done;

  assign word_free   = !wr_valid_q || wr_ready;
  assign take_word   = state_q == DATA && word_free && count_q != 2'd0;
  assign take_header = state_q == DATA && word_free && count_q == 2'd0 && last_seen_q && !header_sent_q;
  assign pop         = take_word && pop_high_q;
  assign header_done = wr_valid_q && wr_ready && wr_header_q;

  // block state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state_q <= WAIT_HEADER;
    end else begin
      case (state_q)
        WAIT_HEADER: if (gram_valid) state_q <= LOOKUP;
        LOOKUP:      state_q <= DECIDE;
        DECIDE: begin
          if (header_bad)
            state_q <= DROP;
          else if (tag_valid_q)
            state_q <= HOLD;
          else
            state_q <= ACCEPT;
        end
        HOLD:        if (release_ok) state_q <= ACCEPT;
        ACCEPT:      if (gram_valid) state_q <= DATA;
        DATA:        if (header_done) state_q <= WAIT_HEADER;
        DROP:        if (gram_valid && gram_last) state_q <= WAIT_HEADER;
        default:     state_q <= WAIT_HEADER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      bad_header_q <= 1'b0;
    else
      bad_header_q <= state_q == DECIDE && header_bad;
  end

  // header capture
  logic header_clk;

  lmus_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (capture || core_rst),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= gram_data[55:0];
  end

  // tag of the addressed half
  logic tag_clk;

  lmus_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (state_q == LOOKUP || core_rst),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (core_rst) begin
      tag_q       <= 16'd0;
      tag_valid_q <= 1'b0;
    end else begin
      tag_q       <= half_tag[16*header_half +: 16];
      tag_valid_q <= half_valid_q[header_half];
    end
  end

  // newest header seen
  logic newest_clk;

  lmus_clock_gate u_newest_gate (
    .clk     (clk),
    .enable  (newest_update || core_rst),
    .scan_en (scan_en),
    .gclk    (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (core_rst) begin
      newest_q       <= 16'd0;
      newest_valid_q <= 1'b0;
    end else begin
      newest_q       <= header_slot;
      newest_valid_q <= 1'b1;
    end
  end

  // retired counts
  // The slot of a checked header is a stored count while the header waits to be taken, so it has a flag too: clear
  // at the check, where the count lies within 32767 slots of now_slot, taken at every step, and handed to the half
  // with the tag.
  logic retire_clk;
  logic header_retired;

  lmus_clock_gate u_retire_gate (
    .clk     (clk),
    .enable  (now_step || newest_update || header_take || state_q == DECIDE || core_rst),
    .scan_en (scan_en),
    .gclk    (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    if (core_rst) begin
      half_retired_q   <= 16'd0;
      newest_retired_q <= 1'b0;
      header_retired_q <= 1'b0;
    end else begin
      half_retired_q   <= half_retired;
      newest_retired_q <= newest_retired && !newest_update;
      header_retired_q <= header_retired && state_q != DECIDE;
      if (header_take)
        half_retired_q[header_half] <= header_retired;
    end
  end

  for (genvar h = 0; h < 16; h++) begin : g_retired
    assign half_retired[h] = half_retired_q[h] || aged(half_tag[16*h +: 16]);
  end

  assign newest_retired = newest_retired_q || aged(newest_q);
  assign header_retired = header_retired_q || aged(header_slot);

  // half flags
  logic flags_clk;

  lmus_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (header_take || header_done || core_rst),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (core_rst) begin
      half_valid_q    <= 16'd0;
      half_complete_q <= 16'd0;
    end else begin
      if (header_take) begin
        half_valid_q[header_half]    <= 1'b1;
        half_complete_q[header_half] <= 1'b0;
      end
      if (header_done)
        half_complete_q[header_half] <= 1'b1;
    end
  end

  // half tags
  for (genvar h = 0; h < 16; h++) begin : g_half
    logic        half_clk;
    logic [15:0] half_tag_q;

    lmus_clock_gate u_gate (
      .clk     (clk),
      .enable  ((header_take && header_half == 4'(h)) || core_rst),
      .scan_en (scan_en),
      .gclk    (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (core_rst)
        half_tag_q <= 16'd0;
      else
        half_tag_q <= header_slot;
    end

    assign half_tag[16*h+15:16*h] = half_tag_q;
  end

  // beat buffer
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    lmus_clock_gate u_gate (
      .clk     (clk),
      .enable  ((push && push_pointer_q == 1'(e)) || core_rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= gram_data;
    end

    assign entry[e] = entry_q;
  end

  // a header beat with gram_last is a block of no data beats, so only its header word is written
  always_ff @(posedge clk) begin
    if (core_rst || header_take) begin
      push_pointer_q <= 1'b0;
      pop_pointer_q  <= 1'b0;
      pop_high_q     <= 1'b0;
      count_q        <= 2'd0;
      beats_q        <= 6'd0;
      word_q         <= 7'd0;
      last_seen_q    <= !core_rst && gram_last;
      header_sent_q  <= 1'b0;
    end else begin
      if (push) begin
        push_pointer_q <= !push_pointer_q;
        beats_q        <= beats_q + 6'd1;
      end
      if (beat_take && gram_last)
        last_seen_q <= 1'b1;
      if (take_word) begin
        pop_high_q <= !pop_high_q;
        word_q     <= word_q + 7'd1;
      end
      if (pop)
        pop_pointer_q <= !pop_pointer_q;
      if (push && !pop)
        count_q <= count_q + 2'd1;
      else if (pop && !push)
        count_q <= count_q - 2'd1;
      if (take_header)
        header_sent_q <= 1'b1;
    end
  end

  // bank write request
  logic [127:0] pop_entry;
  logic         word_clk;

  assign pop_entry = entry[pop_pointer_q];

  lmus_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (take_word || take_header || core_rst),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (core_rst) begin
      wr_bank_q   <= 3'd0;
      wr_addr_q   <= 8'd0;
      wr_data_q   <= 64'd0;
      wr_header_q <= 1'b0;
    end else if (take_header) begin
      wr_bank_q   <= header_subband;
      wr_addr_q   <= {header_slot[0], HEADER_WORD};
      wr_data_q   <= {8'd0, header_q};
      wr_header_q <= 1'b1;
    end else begin
      wr_bank_q   <= header_subband;
      wr_addr_q   <= {header_slot[0], word_q};
      wr_data_q   <= pop_high_q ? pop_entry[127:64] : pop_entry[63:0];
      wr_header_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      wr_valid_q <= 1'b0;
    else if (take_word || take_header)
      wr_valid_q <= 1'b1;
    else if (wr_ready)
      wr_valid_q <= 1'b0;
  end

  // outputs
  assign half_valid    = half_valid_q;
  assign half_complete = half_complete_q;
  assign newest_valid  = newest_valid_q;
  assign newest_slot   = newest_q;
  assign hold_valid    = state_q == HOLD;
  assign hold_slot     = tag_q;
  assign hold_retired  = half_retired[header_half];
  assign seen_valid    = state_q == DECIDE && code_good;
  assign seen_slot     = header_slot;
  assign wr_valid      = wr_valid_q;
  assign wr_bank       = wr_bank_q;
  assign wr_addr       = wr_addr_q;
  assign wr_data       = wr_data_q;
  assign ev_bad_header = bad_header_q;

  // read by the assertions alone, so synthesis drops it. The synchronized reset starts random and acts from the
  // second edge, so the assertions wait for a reset to be seen, and a two-state bit starts at 0 where logic is random.
  bit reset_seen_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      reset_seen_q <= 1'b1;
  end

  // a waiting write keeps its request
  assert property (@(posedge clk) disable iff (core_rst || !reset_seen_q)
    wr_valid && !wr_ready |=> wr_valid && $stable(wr_bank) && $stable(wr_addr) && $stable(wr_data));

endmodule
