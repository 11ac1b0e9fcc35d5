module lmus_tb;

  localparam int MAX_GRAM = 16384;
  localparam int MAX_CMD = 1024;
  localparam int MAX_RES = 6 * MAX_CMD;
  localparam int BAD_BLOCK_BEATS = 35;
  localparam logic [31:0] ID_VALUE = 32'h4C4D_5553;
  localparam logic [15:0] START_CODE = 16'hC35A;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;
  localparam longint STALL_LIMIT = 20000;
  localparam int AXI_LIMIT = 400;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RESULTS = 12'h008;
  localparam logic [11:0] ADDR_POOL = 12'h100;
  localparam logic [11:0] ADDR_TPUT = 12'h400;
  localparam logic [11:0] UNMAPPED [8] = '{12'h00C, 12'h010, 12'h0FC, 12'h140, 12'h200, 12'h3FC, 12'h800, 12'hFFC};

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic gram_valid = 1'b0;
  logic gram_ready;
  logic [127:0] gram_data = '0;
  logic gram_last = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_last;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lmus dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .gram_valid  (gram_valid),
    .gram_ready  (gram_ready),
    .gram_data   (gram_data),
    .gram_last   (gram_last),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string test_name = "";
  bit finished = 1'b0;

  // clocks
  // Test sequences act a quarter period after each clk_core edge, drivers change inputs on the falling edge and
  // monitors read the ports a quarter period before the next edge, so nothing the bench does meets an edge.
  real period_ns = 1.25;
  real half_ns = 0.625;
  real quarter_ns = 0.312;
  logic control_tick = 1'b0;
  logic sample_tick = 1'b0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    half_ns = period_ns / 2.0;
    quarter_ns = $floor(period_ns * 250.0) / 1000.0;
    #(half_ns);
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      core_cycle = core_cycle + 1;
      if (clk_cfg)
        cfg_cycle = cfg_cycle + 1;
      sample_tick = 1'b0;
      #(quarter_ns);
      control_tick = 1'b1;
      #(half_ns - quarter_ns);
      clk_core = 1'b0;
      control_tick = 1'b0;
      #(quarter_ns);
      sample_tick = 1'b1;
      #(half_ns - quarter_ns);
    end
  end

  task automatic at_control();
    @(posedge control_tick);
  endtask

  task automatic at_drive();
    @(negedge clk_core);
  endtask

  task automatic at_sample();
    @(posedge sample_tick);
  endtask

  task automatic at_cfg_drive();
    do
      @(negedge clk_core);
    while (!clk_cfg);
  endtask

  task automatic at_cfg_sample();
    do
      @(posedge sample_tick);
    while (clk_cfg);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      at_control();
  endtask

  // verdict

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, clk_core cycle %0d)", reason, test_name, core_cycle);
      $finish;
    end
  endtask

  task automatic pass();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // random draws
  // A small xorshift generator per stream keeps every run repeatable in every simulator.
  logic [31:0] gram_random = 32'h1234_5677;
  logic [31:0] cmd_random = 32'h2468_ACE1;
  logic [31:0] res_random = 32'h1357_9BDF;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // vectors
  logic [31:0] counts [8];
  logic [131:0] gram_mem [MAX_GRAM];
  logic [63:0] cmd_mem [MAX_CMD];
  logic [67:0] res_mem [MAX_RES];
  logic [31:0] pool_mem [16];
  logic [31:0] pool2_mem [16];
  logic [31:0] tput_mem [256];
  logic [128:0] bad_block [BAD_BLOCK_BEATS];
  int gram_count = 0;
  int cmd_count = 0;
  int res_count = 0;
  int switch_index = -1;
  int figure_groups = 0;
  logic [3:0] case_status = '0;
  logic [15:0] case_tag [16];
  bit case_tag_valid [16];
  logic [15:0] half_tag [16];
  bit half_tag_valid [16];

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing vector file ", path});
    $fclose(handle);
  endtask

  function automatic bit slot_newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference >= 16'd1 && difference <= 16'd32767;
  endfunction

  task automatic load_case(input string name);
    string folder;
    bit at_header;
    folder = {"tests/cases/", name, "/"};
    need_file({folder, "counts.hex"});
    need_file({folder, "gram.hex"});
    need_file({folder, "cmd.hex"});
    need_file({folder, "res.hex"});
    need_file({folder, "pool.hex"});
    need_file({folder, "tput.hex"});
    $readmemh({folder, "counts.hex"}, counts);
    gram_count = int'(counts[0]);
    cmd_count = int'(counts[1]);
    res_count = int'(counts[2]);
    switch_index = (counts[3] == 32'hFFFF_FFFF) ? -1 : int'(counts[3]);
    figure_groups = int'(counts[4]);
    if (gram_count <= 0 || gram_count > MAX_GRAM - BAD_BLOCK_BEATS)
      fail($sformatf("case %s: %0d Gram beats out of range", name, gram_count));
    if (cmd_count <= 0 || cmd_count > MAX_CMD)
      fail($sformatf("case %s: %0d commands out of range", name, cmd_count));
    if (res_count != 6 * cmd_count)
      fail($sformatf("case %s: %0d result beats for %0d commands", name, res_count, cmd_count));
    $readmemh({folder, "gram.hex"}, gram_mem, 0, gram_count - 1);
    $readmemh({folder, "cmd.hex"}, cmd_mem, 0, cmd_count - 1);
    $readmemh({folder, "res.hex"}, res_mem, 0, res_count - 1);
    $readmemh({folder, "pool.hex"}, pool_mem);
    $readmemh({folder, "tput.hex"}, tput_mem);
    if (switch_index >= 0) begin
      if (switch_index >= cmd_count)
        fail($sformatf("case %s: pool switch at command %0d of %0d", name, switch_index, cmd_count));
      need_file({folder, "pool2.hex"});
      $readmemh({folder, "pool2.hex"}, pool2_mem);
    end
    if ($isunknown(gram_mem[gram_count - 1]) || $isunknown(cmd_mem[cmd_count - 1]) ||
        $isunknown(res_mem[res_count - 1]))
      fail($sformatf("case %s: vector files shorter than counts.hex says", name));

    // status bits that the case must leave
    case_status = '0;
    for (int i = 0; i < 16; i++) begin
      case_tag[i] = '0;
      case_tag_valid[i] = 1'b0;
    end
    at_header = 1'b1;
    for (int i = 0; i < gram_count; i++) begin
      if (at_header) begin
        if (header_bad(gram_mem[i][127:0], 1'b0))
          case_status[0] = 1'b1;
      end
      at_header = gram_mem[i][128];
    end
    for (int p = 0; p < cmd_count; p++)
      case_status[3:1] = case_status[3:1] | res_mem[6 * p][30:28];
    $display("case %s: %0d Gram beats, %0d commands, pool switch %0d, figure groups %0d, status %b", name,
             gram_count, cmd_count, switch_index, figure_groups, case_status);
  endtask

  // Only the header faults that do not depend on timing are tracked here (start code, sigma^2, a repeated or
  // stale slot in its half), so a held header counts once it is taken.
  function automatic bit header_bad(input logic [127:0] beat, input bit live);
    int half;
    logic [15:0] slot;
    half = 2 * int'(beat[18:16]) + int'(beat[40]);
    slot = beat[55:40];
    if (beat[15:0] != START_CODE || $signed(beat[39:24]) <= 0)
      return 1'b1;
    if (live) begin
      if (half_tag_valid[half] && !slot_newer(slot, half_tag[half]))
        return 1'b1;
      half_tag[half] = slot;
      half_tag_valid[half] = 1'b1;
    end else begin
      if (case_tag_valid[half] && !slot_newer(slot, case_tag[half]))
        return 1'b1;
      case_tag[half] = slot;
      case_tag_valid[half] = 1'b1;
    end
    return 1'b0;
  endfunction

  // stream controls, written at control points
  bit gram_run = 1'b0;
  bit cmd_run = 1'b0;
  bit cmd_hold = 1'b0;
  bit offer_all = 1'b0;
  int gram_gap_pct = 0;
  int cmd_gap_pct = 0;
  int res_ready_pct = 100;
  int res_stall_pct = 0;
  int slot_pause_max = 0;
  int pause_after_header = 0;
  int stall_at_slot_change = 0;
  int res_stall = 0;
  int gram_prefix = 0;
  logic [63:0] extra_commands [$];
  bit switch_done = 1'b0;

  // stream positions, advanced by the core monitor
  int gram_index = 0;
  int cmd_index = 0;
  int cmd_accepted = 0;
  bit gram_fired = 1'b0;
  bit cmd_fired = 1'b0;
  bit cmd_offer_extra = 1'b0;
  int gram_block_beat = 0;
  int gram_blocks = 0;
  bit block_good = 1'b0;
  logic [2:0] block_subband = '0;
  logic [15:0] block_slot = '0;
  logic [7:0] slot_blocks [logic [15:0]];
  bit scripted = 1'b0;
  bit dropped_header [MAX_GRAM];

  // result positions
  int res_beat = 0;
  int res_packet = 0;
  int packet_beat = 0;
  int packets_done = 0;
  logic [63:0] extra_results [$];
  longint packet_cycle [MAX_CMD];
  realtime packet_time [MAX_CMD];
  longint done_cycle [MAX_CMD + 16];
  logic [3:0] status_expect = '0;
  longint kind_seen_cycle [4];
  bit res_waiting = 1'b0;
  logic [64:0] res_held = '0;
  longint last_progress = 0;
  longint first_gram_cycle = -1;
  longint first_cmd_cycle = -1;
  longint cycle_limit = 600000;

  // reset windows, in edges of each domain
  longint core_fall = -1;
  longint core_rise = -1;
  longint cfg_fall = -1;
  longint cfg_rise = -1;
  bit core_checks = 1'b0;
  bit cfg_checks = 1'b0;

  function automatic logic [128:0] gram_beat(input int index);
    if (index < gram_prefix)
      return bad_block[index];
    return gram_mem[index - gram_prefix][128:0];
  endfunction

  function automatic logic [15:0] cmd_slot(input int index);
    return cmd_mem[index][63:48];
  endfunction

  // gram driver
  int gram_wait = 0;
  int gram_paused_at = -1;
  logic [15:0] gram_last_slot = '0;
  bit gram_slot_known = 1'b0;
  int gram_pauses = 0;
  int gram_slot_changes = 0;

  initial begin : gram_driver
    logic [128:0] beat;
    forever begin
      at_drive();
      if (gram_valid && !gram_fired)
        continue;
      gram_valid = 1'b0;
      gram_fired = 1'b0;
      if (offer_all) begin
        beat = gram_beat((gram_index < gram_count + gram_prefix) ? gram_index : 0);
        gram_valid = 1'b1;
        {gram_last, gram_data} = beat;
        continue;
      end
      if (!gram_run || gram_index >= gram_count + gram_prefix)
        continue;
      if (pause_after_header > 0 && first_gram_cycle >= 0) begin
        gram_wait = pause_after_header;
        pause_after_header = 0;
      end
      if (gram_wait > 0) begin
        gram_wait--;
        continue;
      end
      beat = gram_beat(gram_index);
      if (slot_pause_max > 0 && gram_block_beat == 0 && gram_paused_at != gram_index) begin
        gram_paused_at = gram_index;
        if (gram_slot_known && beat[55:40] != gram_last_slot) begin
          gram_slot_changes++;
          gram_random = next_random(gram_random);
          if (gram_slot_changes % 2 == 1) begin
            gram_wait = 100 + int'(gram_random[16:1] % 16'(slot_pause_max));
            gram_pauses++;
          end
        end
        gram_last_slot = beat[55:40];
        gram_slot_known = 1'b1;
        if (gram_wait > 0)
          continue;
      end
      if (gram_gap_pct > 0) begin
        gram_random = next_random(gram_random);
        if (int'(gram_random % 100) < gram_gap_pct)
          continue;
      end
      gram_valid = 1'b1;
      {gram_last, gram_data} = beat;
    end
  end

  // command driver
  int cmd_wait = 0;
  int cmd_paused_at = -1;
  int cmd_pauses = 0;
  int cmd_slot_changes = 0;
  int switch_outstanding = 0;

  initial begin : command_driver
    forever begin
      at_drive();
      if (cmd_valid && !cmd_fired)
        continue;
      cmd_valid = 1'b0;
      cmd_fired = 1'b0;
      cmd_offer_extra = 1'b0;
      if (extra_commands.size() > 0) begin
        cmd_valid = 1'b1;
        cmd_data = extra_commands[0];
        cmd_offer_extra = 1'b1;
        continue;
      end
      if (offer_all) begin
        cmd_valid = 1'b1;
        cmd_data = cmd_mem[(cmd_index < cmd_count) ? cmd_index : 0];
        continue;
      end
      if (!cmd_run || cmd_hold || cmd_index >= cmd_count)
        continue;
      if (cmd_index == switch_index && !switch_done) begin
        switch_outstanding = cmd_accepted - packets_done;
        write_pool(1'b1);
        switch_done = 1'b1;
        $display("pool table switched before command %0d with %0d groups outstanding", cmd_index,
                 switch_outstanding);
        continue;
      end
      if (cmd_wait > 0) begin
        cmd_wait--;
        continue;
      end
      if (slot_pause_max > 0 && cmd_index > 0 && cmd_paused_at != cmd_index &&
          cmd_slot(cmd_index) != cmd_slot(cmd_index - 1)) begin
        cmd_paused_at = cmd_index;
        cmd_slot_changes++;
        cmd_random = next_random(cmd_random);
        if (stall_at_slot_change > 0)
          res_stall = stall_at_slot_change + int'(cmd_random[31:20]);
        if (cmd_slot_changes % 2 == 0) begin
          cmd_wait = 100 + int'(cmd_random[16:1] % 16'(slot_pause_max));
          cmd_pauses++;
          continue;
        end
      end
      if (cmd_gap_pct > 0) begin
        cmd_random = next_random(cmd_random);
        if (int'(cmd_random % 100) < cmd_gap_pct)
          continue;
      end
      cmd_valid = 1'b1;
      cmd_data = cmd_mem[cmd_index];
    end
  end

  // result driver

  initial begin : result_driver
    forever begin
      at_drive();
      if (!core_checks) begin
        res_ready = 1'b0;
        continue;
      end
      if (offer_all) begin
        res_ready = 1'b1;
        continue;
      end
      if (res_stall > 0) begin
        res_stall--;
        res_ready = 1'b0;
        continue;
      end
      res_random = next_random(res_random);
      if (res_stall_pct > 0 && int'(res_random[31:16] % 16'd1000) < 10 * res_stall_pct) begin
        res_stall = 20 + int'(res_random[15:0] % 16'd300);
        res_ready = 1'b0;
        continue;
      end
      res_ready = int'(res_random[15:0] % 16'd100) < res_ready_pct;
    end
  end

  // core monitor
  initial begin : core_monitor
    forever begin
      at_sample();
      if (!core_checks)
        continue;
      check_core_ports();
      take_core_transfers();
    end
  end

  function automatic bit in_window(input longint cycle, input longint fall, input longint rise);
    return fall >= 0 && cycle >= fall + 2 && (rise < fall || cycle <= rise + 1);
  endfunction

  task automatic check_core_ports();
    if ($isunknown({gram_ready, cmd_ready, res_valid}))
      fail("X on gram_ready, cmd_ready or res_valid");
    if ($isunknown({res_data, res_last}))
      fail("X on res_data or res_last");
    if ($isunknown(scan_out))
      fail("X on scan_out");
    if (in_window(core_cycle, core_fall, core_rise) && (gram_ready || cmd_ready || res_valid))
      fail($sformatf("core port active in reset (gram_ready %b, cmd_ready %b, res_valid %b, %0d edges after the pin fell)",
                     gram_ready, cmd_ready, res_valid, core_cycle - core_fall));
  endtask

  task automatic take_core_transfers();
    logic [128:0] beat;
    bit reset_near;
    reset_near = !rst_core_n || (core_rise >= 0 && core_cycle <= core_rise + 2);

    if (gram_valid && gram_ready) begin
      beat = {gram_last, gram_data};
      gram_fired = 1'b1;
      if (first_gram_cycle < 0)
        first_gram_cycle = core_cycle;
      last_progress = core_cycle;
      if (gram_block_beat == 0) begin
        block_good = scripted ? !dropped_header[gram_index] : !header_bad(beat[127:0], 1'b1);
        block_subband = beat[18:16];
        block_slot = beat[55:40];
        if (!block_good) begin
          status_expect[0] = 1'b1;
          if (kind_seen_cycle[0] < 0)
            kind_seen_cycle[0] = core_cycle;
        end
      end
      gram_block_beat = beat[128] ? 0 : gram_block_beat + 1;
      if (beat[128]) begin
        gram_blocks++;
        if (block_good)
          slot_blocks[block_slot] = (slot_blocks.exists(block_slot) ? slot_blocks[block_slot] : 8'h00) |
                                    (8'h01 << block_subband);
      end
      gram_index++;
    end

    if (cmd_valid && cmd_ready) begin
      cmd_fired = 1'b1;
      last_progress = core_cycle;
      cmd_accepted++;
      if (first_cmd_cycle < 0)
        first_cmd_cycle = core_cycle;
      if (cmd_offer_extra)
        void'(extra_commands.pop_front());
      else
        cmd_index++;
    end

    if (res_waiting && !reset_near && (!res_valid || {res_last, res_data} !== res_held))
      fail($sformatf("result beat changed or withdrawn while res_ready was low (held %h, now valid %b %h)",
                     res_held, res_valid, {res_last, res_data}));
    res_waiting = res_valid && !res_ready;
    res_held = {res_last, res_data};
    if (res_valid && res_ready)
      take_result_beat();
  endtask

  // a scripted group whose outcome the timing decides: it is computed, or it ends with missing_block
  bit either_missing [MAX_CMD];

  task automatic take_result_beat();
    logic [64:0] got;
    logic [64:0] want;
    logic [2:0] flags;
    string what;
    got = {res_last, res_data};
    last_progress = core_cycle;
    if (extra_results.size() > 0) begin
      want = {packet_beat == 5, (packet_beat == 0) ? extra_results[0] : 64'd0};
    end else begin
      if (res_beat >= res_count)
        fail($sformatf("result beat %h beyond the %0d expected", got, res_count));
      want = res_mem[res_beat][64:0];
    end
    if (extra_results.size() == 0 && packet_beat == 0 && either_missing[res_packet] && res_data[30]) begin
      res_mem[res_beat][63:24] = {32'd0, 1'b0, 1'b1, 2'b00, res_mem[res_beat][27:24]};
      for (int i = 1; i < 6; i++)
        res_mem[res_beat + i] = {3'd0, i == 5, 64'd0};
      want = res_mem[res_beat][64:0];
    end
    if (res_last !== (packet_beat == 5))
      fail($sformatf("res_last %b on beat %0d of packet %0d", res_last, packet_beat, res_packet));
    if (got !== want) begin
      if (extra_results.size() > 0)
        what = $sformatf("command added by the bench, tag %02h", extra_results[0][23:16]);
      else
        what = $sformatf("packet %0d, tag %02h", res_packet, res_mem[6 * res_packet][23:16]);
      fail($sformatf("result beat %0d of %s: got %h, expected %h", packet_beat, what, got, want));
    end
    if (packet_beat == 0) begin
      flags = res_data[30:28];
      if (res_data[27:24] != 4'd0 && flags == 3'b000 &&
          !(slot_blocks.exists(res_data[15:0]) && slot_blocks[res_data[15:0]] == 8'hFF))
        fail($sformatf("result of group tag %02h (slot %0d) out before every block of its slot was sent",
                       res_data[23:16], res_data[15:0]));
      for (int k = 0; k < 3; k++) begin
        if (flags[k] && kind_seen_cycle[k + 1] < 0)
          kind_seen_cycle[k + 1] = core_cycle;
      end
      status_expect[3:1] = status_expect[3:1] | flags;
    end
    if (extra_results.size() == 0)
      res_beat++;
    if (res_last) begin
      packet_beat = 0;
      done_cycle[packets_done] = core_cycle;
      packets_done++;
      if (extra_results.size() > 0)
        void'(extra_results.pop_front());
      else begin
        packet_cycle[res_packet] = core_cycle;
        packet_time[res_packet] = $realtime;
        res_packet++;
      end
    end else begin
      packet_beat++;
    end
  endtask

  // cfg monitor
  bit write_open = 1'b0;
  bit read_open = 1'b0;

  initial begin : cfg_monitor
    forever begin
      at_cfg_sample();
      if (!cfg_checks)
        continue;
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("X on an AXI ready or valid output");
      if ($isunknown({axi_bresp, axi_rresp, axi_rdata}))
        fail("X on an AXI response or read data output");
      if (in_window(cfg_cycle, cfg_fall, cfg_rise) && (axi_awready || axi_wready || axi_bvalid || axi_arready ||
                                                       axi_rvalid))
        fail($sformatf("AXI port active in its reset, %0d clk_cfg edges after the pin fell", cfg_cycle - cfg_fall));
      if (axi_bvalid && !write_open && rst_cfg_n)
        fail("axi_bvalid with no write outstanding");
      if (axi_rvalid && !read_open && rst_cfg_n)
        fail("axi_rvalid with no read outstanding");
    end
  end

  // watchdog
  initial begin : watchdog
    forever begin
      at_control();
      if (core_checks && core_cycle - last_progress > STALL_LIMIT)
        fail($sformatf("watchdog: no transfer on any port for %0d cycles (gram beat %0d of %0d, command %0d of %0d, result beat %0d of %0d)",
                       STALL_LIMIT, gram_index, gram_count + gram_prefix, cmd_index, cmd_count, res_beat, res_count));
      if (core_cycle > cycle_limit)
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end
  end

  // axi4-lite master
  bit axi_busy = 1'b0;
  bit read_address_taken = 1'b0;

  task automatic axi_lock();
    while (axi_busy)
      at_sample();
    axi_busy = 1'b1;
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input int address_delay, input int data_delay, input int response_delay,
                                 output int response);
    bit address_done;
    bit data_done;
    bit response_seen;
    logic [1:0] response_held;
    int cycles;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    response_seen = 1'b0;
    response_held = '0;
    cycles = 0;
    waited = 0;
    response = LOST;
    axi_lock();
    forever begin
      at_cfg_drive();
      if (!rst_cfg_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        write_open = 1'b0;
        break;
      end
      if (response != LOST) begin
        axi_bready = 1'b0;
        write_open = 1'b0;
        break;
      end
      write_open = 1'b1;
      axi_awvalid = !address_done && cycles >= address_delay;
      axi_awaddr = address;
      axi_wvalid = !data_done && cycles >= data_delay;
      axi_wdata = data;
      axi_wstrb = strobes;
      axi_bready = address_done && data_done && waited >= response_delay;
      at_cfg_sample();
      last_progress = core_cycle;
      if (axi_bvalid) begin
        if (!(address_done && data_done))
          fail($sformatf("write response to 0x%03h before its address and data were taken", address));
        if (response_seen && axi_bresp !== response_held)
          fail($sformatf("axi_bresp changed while axi_bready was low (0x%03h)", address));
        response_seen = 1'b1;
        response_held = axi_bresp;
        if (axi_bready)
          response = int'(axi_bresp);
        else
          waited++;
      end
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      cycles++;
      if (cycles > AXI_LIMIT)
        fail($sformatf("AXI write to 0x%03h not answered in %0d clk_cfg cycles", address, AXI_LIMIT));
    end
    axi_busy = 1'b0;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int response_delay, output int response,
                                output logic [31:0] data);
    bit address_done;
    bit response_seen;
    logic [33:0] response_held;
    int cycles;
    int waited;
    address_done = 1'b0;
    response_seen = 1'b0;
    response_held = '0;
    cycles = 0;
    waited = 0;
    response = LOST;
    data = '0;
    axi_lock();
    forever begin
      at_cfg_drive();
      if (!rst_cfg_n) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        read_open = 1'b0;
        break;
      end
      if (response != LOST) begin
        axi_rready = 1'b0;
        read_open = 1'b0;
        break;
      end
      read_open = 1'b1;
      axi_arvalid = !address_done;
      axi_araddr = address;
      axi_rready = address_done && waited >= response_delay;
      at_cfg_sample();
      last_progress = core_cycle;
      if (axi_rvalid) begin
        if (!address_done)
          fail($sformatf("read data from 0x%03h before its address was taken", address));
        if (response_seen && {axi_rresp, axi_rdata} !== response_held)
          fail($sformatf("axi_rdata or axi_rresp changed while axi_rready was low (0x%03h)", address));
        response_seen = 1'b1;
        response_held = {axi_rresp, axi_rdata};
        if (axi_rready) begin
          response = int'(axi_rresp);
          data = axi_rdata;
        end else begin
          waited++;
        end
      end
      if (axi_arvalid && axi_arready) begin
        address_done = 1'b1;
        read_address_taken = 1'b1;
      end
      cycles++;
      if (cycles > AXI_LIMIT)
        fail($sformatf("AXI read of 0x%03h not answered in %0d clk_cfg cycles", address, AXI_LIMIT));
    end
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output int response);
    axi_write_timed(address, data, strobes, 0, 0, 0, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output int response, output logic [31:0] data);
    axi_read_timed(address, 0, response, data);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input int want);
    int response;
    axi_write(address, data, strobes, response);
    if (response != want)
      fail($sformatf("write of %h (strobes %b) to 0x%03h answered %0d, expected %0d", data, strobes, address,
                     response, want));
  endtask

  task automatic expect_read(input logic [11:0] address, input int want, input logic [31:0] value,
                             input logic [31:0] mask);
    int response;
    logic [31:0] data;
    axi_read(address, response, data);
    if (response != want)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, want));
    if (want == OKAY && (data & mask) !== (value & mask))
      fail($sformatf("read of 0x%03h gave %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic write_pool(input bit second);
    for (int i = 0; i < 16; i++)
      expect_write(ADDR_POOL + 12'(4 * i), second ? pool2_mem[i] : pool_mem[i], 4'b1111, OKAY);
  endtask

  task automatic write_tables();
    write_pool(1'b0);
    for (int u = 0; u < 256; u++)
      expect_write(ADDR_TPUT + 12'(4 * u), tput_mem[u], 4'b1111, OKAY);
  endtask

  task automatic check_pool(input bit second);
    for (int i = 0; i < 16; i++)
      expect_read(ADDR_POOL + 12'(4 * i), OKAY, second ? pool2_mem[i] : pool_mem[i], 32'hFFFF_FFFF);
  endtask

  // case runs
  task automatic clear_stream_state();
    gram_index = 0;
    cmd_index = 0;
    cmd_accepted = 0;
    gram_block_beat = 0;
    gram_blocks = 0;
    res_beat = 0;
    res_packet = 0;
    packet_beat = 0;
    packets_done = 0;
    extra_results.delete();
    extra_commands.delete();
    switch_done = 1'b0;
    status_expect = '0;
    res_waiting = 1'b0;
    gram_wait = 0;
    cmd_wait = 0;
    gram_paused_at = -1;
    cmd_paused_at = -1;
    gram_slot_known = 1'b0;
    for (int i = 0; i < 16; i++) begin
      half_tag[i] = '0;
      half_tag_valid[i] = 1'b0;
    end
    for (int k = 0; k < 4; k++)
      kind_seen_cycle[k] = -1;
    first_gram_cycle = -1;
    first_cmd_cycle = -1;
    slot_blocks.delete();
  endtask

  task automatic set_pace(input int gram_gap, input int cmd_gap, input int ready_pct, input int stall_pct,
                          input int pause_max);
    gram_gap_pct = gram_gap;
    cmd_gap_pct = cmd_gap;
    res_ready_pct = ready_pct;
    res_stall_pct = stall_pct;
    slot_pause_max = pause_max;
  endtask

  task automatic start_streams();
    at_control();
    clear_stream_state();
    gram_run = 1'b1;
    cmd_run = 1'b1;
    last_progress = core_cycle;
  endtask

  function automatic bit results_done();
    return res_beat == res_count && extra_results.size() == 0 && packet_beat == 0;
  endfunction

  task automatic finish_streams();
    while (!results_done())
      at_control();
    if (cmd_index != cmd_count)
      fail($sformatf("all results in but only %0d of %0d commands taken", cmd_index, cmd_count));
    for (int i = 0; i < 4000 && gram_index < gram_count + gram_prefix; i++)
      at_control();
    if (gram_index < gram_count + gram_prefix)
      $display("note: Gram stream held at beat %0d of %0d after the last result", gram_index, gram_count + gram_prefix);
    wait_cycles(16);
    if (res_valid)
      fail("res_valid after the last expected result");
    gram_run = 1'b0;
    cmd_run = 1'b0;
  endtask

  task automatic check_registers();
    int response;
    logic [31:0] data;
    wait_cycles(40);
    axi_read(ADDR_STATUS, response, data);
    if (response != OKAY || data[3:0] !== status_expect || data[31:4] !== '0)
      fail($sformatf("STATUS reads %h (response %0d), expected %h", data, response, status_expect));
    axi_read(ADDR_RESULTS, response, data);
    if (response != OKAY || data !== 32'(packets_done))
      fail($sformatf("RESULTS reads %0d (response %0d), expected %0d", data, response, packets_done));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    write_tables();
    start_streams();
    finish_streams();
    check_registers();
  endtask

  // workload figure
  task automatic report_group_cycles();
    int groups [$];
    longint first;
    longint last;
    longint figure;
    for (int p = 0; p < cmd_count && groups.size() < figure_groups; p++) begin
      if (cmd_mem[p][35:32] == 4'd8 && res_mem[6 * p][30:28] == 3'b000)
        groups.push_back(p);
    end
    if (figure_groups < 3 || groups.size() < figure_groups)
      fail($sformatf("workload case gives %0d figure groups, %0d eight-user groups found", figure_groups,
                     groups.size()));
    first = packet_cycle[groups[1]];
    last = packet_cycle[groups[figure_groups - 1]];
    figure = (last - first + longint'((figure_groups - 2) / 2)) / longint'(figure_groups - 2);
    $display("eight-user groups %0d to %0d took %0d cycles", groups[2], groups[figure_groups - 1], last - first);
    $display("FIGURE group_cycles %0d", figure);
    $display("FIGURE power_from_ns %0d", longint'(packet_time[groups[1]]));
    $display("FIGURE power_to_ns %0d", longint'(packet_time[groups[figure_groups - 1]]));
  endtask

  task automatic test_workload();
    set_pace(0, 0, 100, 0, 0);
    run_case("workload");
    report_group_cycles();
  endtask

  task automatic test_random();
    set_pace(0, 0, 100, 0, 0);
    run_case("random");
  endtask

  task automatic test_backpressure();
    set_pace(30, 40, 60, 3, 0);
    run_case("random");
  endtask

  task automatic test_slots();
    set_pace(5, 5, 90, 0, 1500);
    stall_at_slot_change = 800;
    run_case("slots");
    $display("slot changes paused the Gram stream %0d times and the commands %0d times", gram_pauses, cmd_pauses);
    if (gram_pauses == 0 || cmd_pauses == 0)
      fail("slots run never let one stream run ahead of the other");
  endtask

  task automatic test_pool();
    set_pace(0, 0, 100, 0, 0);
    load_case("pool");
    if (switch_index < 0)
      fail("pool case has no table switch");
    write_tables();
    start_streams();
    finish_streams();
    if (!switch_done)
      fail("pool table switch never made");
    if (switch_outstanding < 1)
      fail("no group was queued when the pool table was rewritten");
    check_pool(1'b1);
    check_registers();
  endtask

  // Every malformed form ahead of the case, each answered by an error result alone: a duplicate at every pair of
  // positions, every count above eight and every reserved bit. They name the slot of the case's first command.
  task automatic add_malformed_commands();
    logic [31:0] indices;
    logic [31:0] twin;
    logic [15:0] slot;
    logic [7:0] tag;
    slot = cmd_slot(0);
    tag = 8'hC0;
    for (int i = 0; i < 8; i++)
      indices[4 * i +: 4] = 4'((5 * i + 3) % 16);
    for (int k = 0; k < 8; k++) begin
      for (int l = k + 1; l < 8; l++) begin
        twin = indices;
        twin[4 * l +: 4] = indices[4 * k +: 4];
        add_malformed({slot, tag, 4'd0, 4'd8, twin});
        tag++;
      end
    end
    for (int n = 9; n < 16; n++) begin
      add_malformed({slot, tag, 4'd0, 4'(n), indices});
      tag++;
    end
    for (int b = 0; b < 4; b++) begin
      add_malformed({slot, tag, 4'(1 << b), 4'd2, indices});
      tag++;
    end
  endtask

  task automatic add_malformed(input logic [63:0] command);
    extra_commands.push_back(command);
    extra_results.push_back({32'd0, 4'b0001, command[35:32], command[47:40], command[63:48]});
  endtask

  task automatic test_errors();
    int response;
    logic [31:0] data;
    bit checked [4];
    set_pace(0, 0, 100, 0, 0);
    load_case("errors");
    if (case_status[0] == 1'b0 || case_status[1] == 1'b0 || case_status[3] == 1'b0)
      fail($sformatf("errors case sets status bits %b, without a bad header, a malformed command or a missing block",
                     case_status));
    write_tables();
    start_streams();
    add_malformed_commands();
    for (int k = 0; k < 4; k++)
      checked[k] = 1'b0;

    // each kind shows in STATUS once its first event is out
    while (!results_done()) begin
      at_control();
      for (int k = 0; k < 4; k++) begin
        if (!checked[k] && kind_seen_cycle[k] >= 0 && core_cycle > kind_seen_cycle[k] + 8) begin
          checked[k] = 1'b1;
          axi_read(ADDR_STATUS, response, data);
          if (response != OKAY || !data[k])
            fail($sformatf("STATUS %h (response %0d) lacks bit %0d after its first event", data, response, k));
          at_control();
        end
      end
    end
    finish_streams();
    check_registers();

    // write one to clear, bit by bit
    for (int k = 0; k < 4; k++) begin
      expect_write(ADDR_STATUS, 32'(1) << k, 4'b1111, OKAY);
      at_control();
      status_expect[k] = 1'b0;
      expect_read(ADDR_STATUS, OKAY, {28'd0, status_expect}, 32'hFFFF_FFFF);
    end
  endtask

  task automatic test_axi();
    int response;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    set_pace(0, 0, 100, 0, 0);
    load_case("random");

    // before traffic: strobes, ordering of address and data, write before read
    expect_read(ADDR_ID, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    expect_write(ADDR_POOL + 12'h03C, 32'hA5A5_A5A5, 4'b1111, OKAY);
    expect_write(ADDR_POOL + 12'h03C, 32'h5A5A_5A5A, 4'b0101, OKAY);
    expect_read(ADDR_POOL + 12'h03C, OKAY, 32'hA55A_A55A, 32'hFFFF_FFFF);
    expect_write(ADDR_POOL + 12'h03C, 32'h0000_0000, 4'b0000, OKAY);
    expect_read(ADDR_POOL + 12'h03C, OKAY, 32'hA55A_A55A, 32'hFFFF_FFFF);
    axi_write_timed(ADDR_POOL + 12'h038, 32'h1122_3344, 4'b1111, 0, 3, 0, response);
    if (response != OKAY)
      fail("write with its data three cycles after its address failed");
    axi_write_timed(ADDR_POOL + 12'h034, 32'h5566_7788, 4'b1111, 4, 0, 5, response);
    if (response != OKAY)
      fail("write with its address after its data failed");
    axi_read_timed(ADDR_POOL + 12'h038, 4, response, data);
    if (response != OKAY || data !== 32'h1122_3344)
      fail($sformatf("read with axi_rready held low gave %h (response %0d)", data, response));
    expect_read(ADDR_POOL + 12'h034, OKAY, 32'h5566_7788, 32'hFFFF_FFFF);
    write_and_read_together(ADDR_POOL + 12'h030, 32'h9ABC_DEF0);
    expect_write(ADDR_TPUT + 12'h3FC, 32'h0000_1234, 4'b1111, OKAY);
    expect_read(ADDR_TPUT + 12'h3FC, OKAY, 32'h0000_1234, 32'h0000_FFFF);

    // traffic, with a dropped block at the head of the stream to set bad_header
    write_tables();
    make_bad_block();
    gram_prefix = BAD_BLOCK_BEATS;
    start_streams();

    expect_read(ADDR_ID, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    expect_write(ADDR_ID, 32'h0, 4'b1111, SLVERR);
    expect_read(ADDR_ID, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    expect_write(ADDR_RESULTS, 32'h0, 4'b1111, SLVERR);
    for (int i = 0; i < 8; i++) begin
      expect_read(UNMAPPED[i], SLVERR, 32'h0, 32'h0);
      expect_write(UNMAPPED[i], 32'hFFFF_FFFF, 4'b1111, SLVERR);
    end

    // sticky bad_header, cleared only by a one
    while (gram_index <= BAD_BLOCK_BEATS + 40)
      at_control();
    expect_read(ADDR_STATUS, OKAY, 32'h1, 32'h1);
    expect_write(ADDR_STATUS, 32'h0, 4'b1111, OKAY);
    expect_read(ADDR_STATUS, OKAY, 32'h1, 32'h1);
    if (case_status == 4'b0000) begin
      expect_write(ADDR_STATUS, 32'hE, 4'b1111, OKAY);
      expect_read(ADDR_STATUS, OKAY, 32'h1, 32'hFFFF_FFFF);
      expect_write(ADDR_STATUS, 32'h1, 4'b1111, OKAY);
      at_control();
      status_expect[0] = 1'b0;
      expect_read(ADDR_STATUS, OKAY, 32'h0, 32'hFFFF_FFFF);
    end

    // tables under traffic
    check_pool(1'b0);
    for (int i = 0; i < 16; i += 5)
      expect_write(ADDR_POOL + 12'(4 * i), pool_mem[i], 4'b1111, OKAY);
    for (int u = 0; u < 256; u++) begin
      expect_read(ADDR_TPUT + 12'(4 * u), OKAY, tput_mem[u], 32'h0000_FFFF);
      if (u % 32 == 7) begin
        expect_write(ADDR_TPUT + 12'(4 * u), tput_mem[u], 4'b1111, OKAY);
        expect_write(ADDR_TPUT + 12'(4 * u), ~tput_mem[u], 4'b0011, SLVERR);
        expect_read(ADDR_TPUT + 12'(4 * u), OKAY, tput_mem[u], 32'h0000_FFFF);
      end
      if (u % 64 == 0) begin
        at_control();
        low = 32'(count_done_before(core_cycle - 4));
        axi_read(ADDR_RESULTS, response, data);
        at_control();
        high = 32'(packets_done);
        if (response != OKAY || data < low || data > high)
          fail($sformatf("RESULTS reads %0d during traffic, expected %0d to %0d", data, low, high));
      end
    end
    finish_streams();
    check_pool(1'b0);
    check_registers();
  endtask

  function automatic int count_done_before(input longint cycle);
    int count;
    count = 0;
    for (int p = 0; p < packets_done; p++) begin
      if (done_cycle[p] < cycle)
        count++;
    end
    return count;
  endfunction

  task automatic make_bad_block();
    logic [15:0] slot;
    slot = gram_mem[0][55:40];
    bad_block[0] = {1'b0, 72'd0, slot, 16'h0100, 5'd0, 3'd0, 16'h0000};
    for (int i = 1; i < BAD_BLOCK_BEATS; i++)
      bad_block[i] = {i == BAD_BLOCK_BEATS - 1, 128'd0};
  endtask

  // The bench offers a write and a read together, so the write must be served first.
  task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] value);
    bit address_done;
    bit data_done;
    bit write_done;
    bit read_address_done;
    bit read_done;
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    write_done = 1'b0;
    read_address_done = 1'b0;
    read_done = 1'b0;
    cycles = 0;
    axi_lock();
    while (!(write_done && read_done)) begin
      at_cfg_drive();
      write_open = 1'b1;
      read_open = 1'b1;
      axi_awvalid = !address_done;
      axi_awaddr = address;
      axi_wvalid = !data_done;
      axi_wdata = value;
      axi_wstrb = 4'b1111;
      axi_bready = 1'b1;
      axi_arvalid = !read_address_done;
      axi_araddr = address;
      axi_rready = 1'b1;
      at_cfg_sample();
      if (axi_bvalid) begin
        write_done = 1'b1;
        write_response = axi_bresp;
      end
      if (axi_rvalid) begin
        read_done = 1'b1;
        read_response = axi_rresp;
        read_value = axi_rdata;
      end
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      if (axi_arvalid && axi_arready)
        read_address_done = 1'b1;
      cycles++;
      if (cycles > AXI_LIMIT)
        fail("write and read offered together not both answered");
    end
    at_cfg_drive();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    axi_busy = 1'b0;
    if (write_response != 2'(OKAY) || read_response != 2'(OKAY) || read_value !== value)
      fail($sformatf("read offered with a write to 0x%03h gave %h, expected the written %h", address, read_value,
                     value));
  endtask

  // core reset
  task automatic pull_core_reset(input string where);
    at_control();
    rst_core_n = 1'b0;
    core_fall = core_cycle;
    offer_all = 1'b1;
    $display("core reset %s: pin falls after edge %0d, %0d packets done, %0d commands taken, Gram beat %0d",
             where, core_fall, packets_done, cmd_accepted, gram_index);

    // only ID answers while the core is in reset
    wait_cycles(4);
    expect_read(ADDR_ID, OKAY, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, SLVERR, 32'h0, 32'h0);
    expect_read(ADDR_RESULTS, SLVERR, 32'h0, 32'h0);
    expect_read(ADDR_POOL, SLVERR, 32'h0, 32'h0);
    expect_write(ADDR_POOL + 12'h004, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    expect_read(ADDR_TPUT + 12'h010, SLVERR, 32'h0, 32'h0);
    expect_write(ADDR_TPUT + 12'h010, ~tput_mem[4], 4'b1111, SLVERR);
    wait_cycles(6);

    at_control();
    rst_core_n = 1'b1;
    core_rise = core_cycle;
    while (core_cycle < core_rise + 2)
      at_control();

    // first cycle after the reset: a header, a slot marker, a table write
    clear_stream_state();
    gram_index = gram_prefix;
    pause_after_header = 1500;
    offer_all = 1'b0;
    gram_valid = 1'b0;
    cmd_valid = 1'b0;
    extra_commands.push_back({cmd_slot(0), 8'hE1, 4'd0, 4'd0, 32'd0});
    extra_results.push_back({32'd0, 4'd0, 4'd0, 8'hE1, cmd_slot(0)});
    cmd_hold = 1'b1;
    expect_write(ADDR_POOL, pool_mem[0], 4'b1111, OKAY);
    expect_read(ADDR_POOL + 12'h004, OKAY, 32'h0, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, OKAY, 32'h0, 32'hFFFF_FFFF);
    for (int i = 1; i < 16; i++)
      expect_write(ADDR_POOL + 12'(4 * i), pool_mem[i], 4'b1111, OKAY);
    at_control();
    if (extra_commands.size() > 0)
      fail("slot marker offered in the first cycle after the core reset not taken");
    $display("after the core reset the first header was taken at edge %0d and the marker at edge %0d (reset over at %0d)",
             first_gram_cycle + 1, first_cmd_cycle + 1, core_rise + 2);
    cmd_hold = 1'b0;
  endtask

  task automatic test_core_reset();
    set_pace(0, 0, 100, 0, 0);
    load_case("reset");
    write_tables();
    make_bad_block();
    gram_prefix = BAD_BLOCK_BEATS;
    start_streams();
    while (gram_index <= BAD_BLOCK_BEATS + 8)
      at_control();
    expect_read(ADDR_STATUS, OKAY, 32'h1, 32'h1);

    // in mid-block, some way into the stream
    while (!(gram_blocks >= 4 && gram_block_beat == 17)) begin
      at_control();
      if (gram_index >= gram_count + gram_prefix)
        fail("reset case too short for a reset in mid-block");
    end
    pull_core_reset("in mid-block");

    // in mid-packet, with commands queued
    while (!(packets_done >= 2 && packet_beat == 2 && extra_results.size() == 0 && cmd_accepted - packets_done >= 3)) begin
      at_control();
      if (results_done())
        fail("reset case too short for a reset in mid-packet with commands queued");
    end
    pull_core_reset("in mid-packet");

    finish_streams();
    check_registers();
  endtask

  // cfg reset
  int flight_response = 0;
  logic [31:0] flight_data = '0;

  task automatic test_cfg_reset();
    set_pace(0, 0, 100, 0, 0);
    load_case("reset");
    write_tables();
    start_streams();
    while (packets_done < 2)
      at_control();

    // a read in flight when the pin falls
    read_address_taken = 1'b0;
    fork
      axi_read(ADDR_RESULTS, flight_response, flight_data);
    join_none
    while (!read_address_taken)
      at_control();
    rst_cfg_n = 1'b0;
    cfg_fall = cfg_cycle;
    $display("cfg reset: pin falls after clk_cfg edge %0d, %0d packets done", cfg_fall, packets_done);
    while (axi_busy)
      at_control();
    if (flight_response != LOST)
      fail("read in flight at the cfg reset was answered");

    // offer every channel while the port is in reset
    at_cfg_drive();
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_POOL;
    axi_wvalid = 1'b1;
    axi_wdata = pool_mem[0];
    axi_wstrb = 4'b1111;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_ID;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    repeat (12)
      at_cfg_drive();
    at_control();
    rst_cfg_n = 1'b1;
    cfg_rise = cfg_cycle;
    while (cfg_cycle < cfg_rise + 1)
      at_control();
    at_cfg_drive();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;

    // first cycle after the reset
    at_cfg_sample();
    if (cfg_cycle != cfg_rise + 1)
      fail("bench lost its place after the cfg reset");
    expect_write(ADDR_POOL, pool_mem[0], 4'b1111, OKAY);
    expect_read(ADDR_POOL, OKAY, pool_mem[0], 32'hFFFF_FFFF);
    expect_read(ADDR_ID, OKAY, ID_VALUE, 32'hFFFF_FFFF);

    finish_streams();
    check_pool(1'b0);
    check_registers();
  endtask

  // scripted streams
  // The slot tests build their streams from the two slots of the workload case with the slot fields rewritten, and
  // expect the case's results. A group keeps its result when the pool table of its new slot holds the table of its
  // source slot. The groups of a slot are answered before the slot counts move 32768 slots past it.
  localparam int BLOCK_BEATS = 35;
  localparam int SLOT_BEATS = 8 * BLOCK_BEATS;
  localparam int SOURCE_COMMANDS = 24;
  localparam int SEND_LIMIT = 6000;

  logic [128:0] source_gram [2 * SLOT_BEATS];
  logic [63:0] source_cmd [SOURCE_COMMANDS];
  logic [64:0] source_res [6 * SOURCE_COMMANDS];
  logic [31:0] source_pool [16];
  int table_source [4];
  bit source_loaded = 1'b0;

  task automatic load_source();
    load_case("workload");
    if (gram_count != 2 * SLOT_BEATS || cmd_count != SOURCE_COMMANDS)
      fail("workload case is no longer two slots of eight-user groups");
    for (int i = 0; i < 2 * SLOT_BEATS; i++) begin
      source_gram[i] = gram_mem[i][128:0];
      if (gram_mem[i][128] != (i % BLOCK_BEATS == BLOCK_BEATS - 1) ||
          (i % BLOCK_BEATS == 0 && (gram_mem[i][18:16] != 3'(i / BLOCK_BEATS) ||
                                    gram_mem[i][55:40] != 16'(i / SLOT_BEATS))))
        fail($sformatf("workload case: beat %0d is out of the order of slots and subbands", i));
    end
    for (int k = 0; k < SOURCE_COMMANDS; k++) begin
      source_cmd[k] = cmd_mem[k];
      if (cmd_mem[k][63:49] != '0 || cmd_mem[k][35:32] != 4'd8 || res_mem[6 * k][30:28] != 3'b000)
        fail($sformatf("workload case: command %0d is not a good eight-user group of slot 0 or 1", k));
    end
    for (int i = 0; i < 6 * SOURCE_COMMANDS; i++)
      source_res[i] = res_mem[i][64:0];
    for (int i = 0; i < 16; i++)
      source_pool[i] = pool_mem[i];
  endtask

  // The pool tables are taken to be cleared, so a script starts after a core reset.
  task automatic start_script();
    scripted = 1'b1;
    gram_count = 0;
    cmd_count = 0;
    res_count = 0;
    gram_prefix = 0;
    switch_index = -1;
    for (int t = 0; t < 4; t++)
      table_source[t] = -1;
    for (int k = 0; k < MAX_CMD; k++)
      either_missing[k] = 1'b0;
  endtask

  task automatic copy_pool_table(input int target, input int source);
    for (int q = 0; q < 4; q++)
      expect_write(ADDR_POOL + 12'(16 * target + 4 * q), source_pool[4 * source + q], 4'b1111, OKAY);
    table_source[target] = source;
  endtask

  // A while loop keeps the simulator from unrolling the copy at every call.
  task automatic add_beats(input int first, input int beats, input logic [15:0] slot, input bit dropped);
    logic [128:0] beat;
    int index;
    int last;
    index = first;
    last = first + beats - 1;
    while (index <= last) begin
      beat = source_gram[index];
      if (index % BLOCK_BEATS == 0)
        beat[55:40] = slot;
      beat[128] = beat[128] || index == last;
      gram_mem[gram_count] = {3'd0, beat};
      dropped_header[gram_count] = dropped && index == first;
      gram_count++;
      index++;
    end
  endtask

  task automatic add_block(input int source, input int subband, input logic [15:0] slot, input int beats,
                           input bit dropped);
    add_beats(SLOT_BEATS * source + BLOCK_BEATS * subband, beats, slot, dropped);
  endtask

  task automatic add_slot(input int source, input logic [15:0] slot);
    add_beats(SLOT_BEATS * source, SLOT_BEATS, slot, 1'b0);
  endtask

  task automatic add_group(input int source_command, input logic [15:0] slot);
    logic [63:0] command;
    int beat;
    command = source_cmd[source_command];
    if (table_source[slot % 4] != int'(command[48]))
      fail($sformatf("bench error: pool table %0d does not hold the table of source slot %0d", slot % 4,
                     command[48]));
    command[63:40] = {slot, 8'(cmd_count)};
    cmd_mem[cmd_count] = command;
    beat = 0;
    while (beat < 6) begin
      res_mem[res_count + beat] = {3'd0, source_res[6 * source_command + beat]};
      beat++;
    end
    res_mem[res_count][23:0] = {command[47:40], slot};
    cmd_count++;
    res_count += 6;
  endtask

  task automatic add_marker(input logic [15:0] slot);
    logic [7:0] tag;
    tag = 8'(cmd_count);
    cmd_mem[cmd_count] = {slot, tag, 4'd0, 4'd0, 32'd0};
    res_mem[res_count] = {36'd0, 8'd0, tag, slot};
    for (int i = 1; i < 6; i++)
      res_mem[res_count + i] = {3'd0, i == 5, 64'd0};
    cmd_count++;
    res_count += 6;
  endtask

  task automatic wait_sent(input string what);
    longint moved;
    int beats;
    int commands;
    moved = core_cycle;
    beats = gram_index;
    commands = cmd_index;
    while (gram_index < gram_count || cmd_index < cmd_count) begin
      at_control();
      if (gram_index != beats || cmd_index != commands) begin
        moved = core_cycle;
        beats = gram_index;
        commands = cmd_index;
      end
      if (core_cycle - moved > SEND_LIMIT)
        fail($sformatf("%s not taken, no Gram beat or command for %0d cycles (Gram beat %0d of %0d, command %0d of %0d)",
                       what, SEND_LIMIT, gram_index, gram_count, cmd_index, cmd_count));
    end
  endtask

  task automatic wait_answered(input string what);
    longint moved;
    int beats;
    wait_sent(what);
    moved = core_cycle;
    beats = res_beat;
    while (!results_done()) begin
      at_control();
      if (res_beat != beats) begin
        moved = core_cycle;
        beats = res_beat;
      end
      if (core_cycle - moved > SEND_LIMIT)
        fail($sformatf("%s not answered, no result beat for %0d cycles (result beat %0d of %0d)", what, SEND_LIMIT,
                       res_beat, res_count));
    end
  endtask

  task automatic expect_status(input logic [3:0] value, input string what);
    int response;
    logic [31:0] data;
    wait_cycles(8);
    axi_read(ADDR_STATUS, response, data);
    if (response != OKAY || data !== {28'd0, value})
      fail($sformatf("%s: STATUS reads %h (response %0d), expected %h", what, data, response, value));
  endtask

  task automatic restart_core();
    at_control();
    rst_core_n = 1'b0;
    core_fall = core_cycle;
    wait_cycles(4);
    rst_core_n = 1'b1;
    core_rise = core_cycle;
    while (core_cycle < core_rise + 3)
      at_control();
  endtask

  // slot tests
  task automatic test_closed_slot();
    start_script();
    copy_pool_table(2, 0);

    // commands 32768 slots past the slot that the next header waits on
    add_slot(0, 2);
    add_group(0, 2);
    start_streams();
    wait_answered("slot 2");
    add_group(1, 20002);
    add_marker(32770);
    wait_sent("commands of slots 20002 and 32770");
    add_slot(0, 20002);
    wait_sent("header of slot 20002, held for slot 2,");
    finish_streams();
    check_registers();

    // the commands three slots ahead of the stream
    restart_core();
    start_script();
    copy_pool_table(2, 0);
    copy_pool_table(3, 1);
    add_slot(0, 2);
    add_group(2, 2);
    add_slot(1, 32767);
    add_group(12, 32767);
    start_streams();
    wait_answered("slots 2 and 32767");
    add_marker(32768);
    add_marker(32769);
    add_marker(32770);
    wait_sent("markers up to slot 32770");
    add_slot(0, 32768);
    wait_sent("header of slot 32768, held for slot 2,");
    add_slot(0, 32770);
    add_group(3, 32770);
    finish_streams();
    check_registers();
  endtask

  task automatic test_old_tag();
    start_script();
    copy_pool_table(2, 0);
    copy_pool_table(3, 1);

    // a skip of 32766 slots
    add_slot(0, 10);
    add_group(0, 10);
    add_slot(1, 11);
    add_group(12, 11);
    start_streams();
    wait_answered("slots 10 and 11");
    add_slot(0, 32778);
    add_group(1, 32778);
    wait_sent("slot 32778");
    expect_status(4'b0000, "after the blocks of slot 32778, whose halves held slot 10");
    add_slot(1, 32779);
    add_marker(32779);
    finish_streams();
    check_registers();

    // every skip under 32766, and half 0 left alone for 32768 slots
    restart_core();
    start_script();
    copy_pool_table(0, 0);
    copy_pool_table(1, 1);
    copy_pool_table(3, 1);
    add_slot(0, 0);
    add_group(2, 0);
    add_slot(1, 1);
    add_group(13, 1);
    add_slot(1, 32767);
    add_group(14, 32767);
    start_streams();
    wait_answered("slots 0, 1 and 32767");
    add_slot(0, 32768);
    add_group(3, 32768);
    wait_sent("slot 32768");
    expect_status(4'b0000, "after the blocks of slot 32768, whose halves held slot 0");
    finish_streams();
    check_registers();
  endtask

  task automatic test_tag_wrap();
    logic [15:0] slots [4] = '{1, 21845, 43691, 65535};
    start_script();
    copy_pool_table(0, 0);
    copy_pool_table(1, 1);
    copy_pool_table(3, 1);

    // half 0 alone for 65536 slots, the commands kept with the stream
    add_slot(0, 0);
    add_group(4, 0);
    start_streams();
    wait_sent("slot 0");
    foreach (slots[i]) begin
      add_slot(1, slots[i]);
      add_group(15 + i, slots[i]);
      wait_sent($sformatf("slot %0d", slots[i]));
    end

    // other blocks in slot 0, with the table that fits them
    copy_pool_table(0, 1);
    add_slot(1, 0);
    add_group(20, 0);
    wait_sent("new blocks of slot 0");
    expect_status(4'b0000, "after the new blocks of slot 0, 65536 slots after the first");
    finish_streams();
    check_registers();
  endtask

  task automatic test_empty_block();
    start_script();
    copy_pool_table(0, 0);
    copy_pool_table(2, 0);

    // a header with gram_last, then a full block of the same subband and slot
    add_slot(0, 20);
    add_group(5, 20);
    add_group(6, 22);
    for (int b = 0; b < 3; b++)
      add_block(0, b, 22, BLOCK_BEATS, 1'b0);
    add_block(0, 3, 22, 1, 1'b0);
    add_block(1, 3, 22, BLOCK_BEATS, 1'b1);
    start_streams();
    wait_sent("slot 20 and the first blocks of slot 22");
    expect_status(4'b0001, "after a full block of subband 3, slot 22, behind its header with gram_last");

    // the stream goes on with a header
    for (int b = 4; b < 8; b++)
      add_block(0, b, 22, BLOCK_BEATS, 1'b0);
    finish_streams();
    check_registers();
  endtask

  task automatic test_stream_ahead();
    start_script();
    copy_pool_table(0, 0);

    // a group 10000 slots past the newest header and 40000 past the last command
    add_marker(0);
    start_streams();
    wait_answered("marker of slot 0");
    add_slot(0, 30000);
    wait_sent("slot 30000");
    add_group(7, 40000);
    wait_sent("group of slot 40000");
    expect_status(4'b0000, "after a group of slot 40000 behind the blocks of slot 30000 and a marker of slot 0");
    add_slot(0, 40000);
    finish_streams();
    check_registers();

    // the last command 32767 slots below the newest header, the next command 32767 above it
    restart_core();
    start_script();
    copy_pool_table(2, 0);
    add_marker(0);
    start_streams();
    wait_answered("marker of slot 0");
    add_slot(1, 32767);
    wait_sent("slot 32767");
    add_group(8, 65534);
    wait_sent("group of slot 65534");
    expect_status(4'b0000, "after a group of slot 65534 behind the blocks of slot 32767 and a marker of slot 0");
    add_slot(0, 65534);
    finish_streams();
    check_registers();
  endtask

  // A header waits while the commands move 65536 slots past its slot, and its tag must then read as retired. The
  // group of slot 0 is running when its slot retires, so it is computed or ends with missing_block.
  task automatic test_held_wrap();
    int response;
    logic [31:0] data;
    start_script();
    copy_pool_table(0, 0);
    add_slot(0, 0);
    add_block(0, 0, 2, BLOCK_BEATS, 1'b0);
    either_missing[cmd_count] = 1'b1;
    add_group(0, 0);
    start_streams();
    while (gram_index < SLOT_BEATS)
      at_control();
    wait_cycles(8);
    if (gram_ready)
      fail("the header of subband 0, slot 2, is not held while the group of slot 0 runs");

    // each command less than 32767 slots past the newest count, which ends 98296 slots past the held header
    add_marker(32766);
    add_group(1, 65532);
    add_marker(16'(98298));
    wait_sent("header of slot 2, held for slot 0, and the commands up to slot 98298");
    add_slot(0, 65532);
    wait_sent("slot 65532");
    wait_cycles(8);
    axi_read(ADDR_STATUS, response, data);
    if (response != OKAY || data[0] !== 1'b0)
      fail($sformatf("after the blocks of slot 65532, STATUS reads %h (response %0d): the block of subband 0 was dropped against the tag of slot 2, 98296 slots behind the newest count",
                     data, response));
    finish_streams();
    check_registers();
  endtask

  // short cfg reset
  // The sweep places a throughput read at every clk_cfg position from 10 to 41 cycles ahead of a group's last result
  // beat, which comes a fixed time after the rate unit's weight reads. Each group is offered a fixed time after the
  // result before it, so the groups run alike, and a position counts once the result shows where the read fell.
  localparam logic [11:0] ADDR_CUT = ADDR_TPUT + 12'h030;
  localparam logic [11:0] ADDR_POOL_READ = ADDR_POOL + 12'h01C;
  localparam logic [11:0] ADDR_POOL_WRITE = ADDR_POOL + 12'h018;
  localparam logic [31:0] POOL_READ_VALUE = 32'hAAAA_5555;
  localparam int SWEEP_FIRST = 10;
  localparam int SWEEP_POSITIONS = 16;
  localparam int GROUP_GAP = 64;

  longint group_span = 0;

  task automatic start_group(output longint accepted);
    while (!results_done())
      at_control();
    while (packets_done > 0 && core_cycle < done_cycle[packets_done - 1] + GROUP_GAP)
      at_control();
    add_group(0, 0);
    while (cmd_index < cmd_count)
      at_control();
    accepted = core_cycle;
  endtask

  // The read is offered to the first clk_cfg edge from first_edge on. The pin falls just after that edge and rises
  // just after the second edge from it, and the next access is offered while the port is still in reset.
  task automatic cut_throughput_read(input longint first_edge, input bit next_write, input logic [31:0] value,
                                     output longint offered, output int response, output logic [31:0] data);
    longint edge_index;
    while (!(clk_cfg && core_cycle + 2 >= first_edge))
      at_control();
    axi_lock();
    at_cfg_drive();
    read_open = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_CUT;
    axi_rready = 1'b1;
    edge_index = cfg_cycle + 1;
    while (cfg_cycle < edge_index)
      at_control();
    rst_cfg_n = 1'b0;
    cfg_fall = cfg_cycle;
    offered = core_cycle;
    repeat (2)
      at_cfg_drive();
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    read_open = 1'b0;
    while (cfg_cycle < cfg_fall + 2)
      at_control();
    rst_cfg_n = 1'b1;
    cfg_rise = cfg_cycle;
    axi_busy = 1'b0;
    if (next_write) begin
      axi_write(ADDR_POOL_WRITE, value, 4'b1111, response);
      data = '0;
    end else begin
      axi_read(ADDR_POOL_READ, response, data);
    end
  endtask

  task automatic sweep_cut_reads(input bit next_write);
    bit covered [SWEEP_POSITIONS];
    int position;
    int trials;
    int response;
    int lead;
    longint accepted;
    longint first_edge;
    longint offered;
    logic [31:0] value;
    logic [31:0] data;
    string outcome;
    for (int i = 0; i < SWEEP_POSITIONS; i++)
      covered[i] = 1'b0;
    trials = 0;
    forever begin
      position = -1;
      for (int i = SWEEP_POSITIONS - 1; i >= 0; i--) begin
        if (!covered[i])
          position = i;
      end
      if (position < 0)
        break;
      if (trials == 2 * SWEEP_POSITIONS)
        fail($sformatf("bench error: the cut reads never reached %0d cycles ahead of the last result beat",
                       SWEEP_FIRST + 2 * position));

      // the cut read, the next access and the group's result
      start_group(accepted);
      first_edge = accepted + group_span - longint'(SWEEP_FIRST + 2 * position + 1);
      value = 32'h1234_0000 + 32'(trials);
      cut_throughput_read(first_edge, next_write, value, offered, response, data);
      outcome = "";
      if (next_write) begin
        if (response != OKAY)
          outcome = $sformatf("the write of %h to 0x%03h offered in the reset answered %0d", value, ADDR_POOL_WRITE,
                              response);
        axi_read(ADDR_POOL_WRITE, response, data);
        if (outcome == "" && (response != OKAY || data !== value))
          outcome = $sformatf("the write of %h to 0x%03h offered in the reset was lost, the word reads %h (response %0d)",
                              value, ADDR_POOL_WRITE, data, response);
      end else if (response != OKAY || data !== POOL_READ_VALUE) begin
        outcome = $sformatf("the read of 0x%03h offered in the reset gave %h (response %0d), expected %h",
                            ADDR_POOL_READ, data, response, POOL_READ_VALUE);
      end
      while (!results_done())
        at_control();
      lead = int'(done_cycle[packets_done - 1] - offered);
      group_span = done_cycle[packets_done - 1] - accepted;
      if (outcome != "")
        fail($sformatf("two-edge cfg reset against a read of 0x%03h offered %0d cycles ahead of the group's last result beat: %s",
                       ADDR_CUT, lead, outcome));
      if (lead >= SWEEP_FIRST && lead < SWEEP_FIRST + 2 * SWEEP_POSITIONS)
        covered[(lead - SWEEP_FIRST) / 2] = 1'b1;
      trials++;
    end
    $display("cut reads ahead of %s: %0d groups", next_write ? "writes" : "reads", trials);
  endtask

  task automatic test_short_cfg_reset();
    longint accepted;
    start_script();
    copy_pool_table(0, 0);
    add_slot(0, 0);
    start_streams();
    wait_sent("slot 0");
    expect_write(ADDR_POOL_READ, POOL_READ_VALUE, 4'b1111, OKAY);

    // a group alone, for the time from its command to its last result beat
    start_group(accepted);
    while (!results_done())
      at_control();
    group_span = done_cycle[packets_done - 1] - accepted;

    sweep_cut_reads(1'b0);
    sweep_cut_reads(1'b1);
    finish_streams();
    check_registers();
  endtask

  // The source is read and the throughput table written once a run.
  task automatic run_script(input string name);
    if (!source_loaded) begin
      set_pace(0, 0, 100, 0, 0);
      load_source();
      for (int u = 0; u < 256; u++)
        expect_write(ADDR_TPUT + 12'(4 * u), tput_mem[u], 4'b1111, OKAY);
      source_loaded = 1'b1;
    end
    case (name)
      "closed_slot": test_closed_slot();
      "old_tag": test_old_tag();
      "tag_wrap": test_tag_wrap();
      "empty_block": test_empty_block();
      "stream_ahead": test_stream_ahead();
      "held_wrap": test_held_wrap();
      "short_cfg_reset": test_short_cfg_reset();
    endcase
  endtask

  // main
  initial begin : main
    int seed;
    string test_list;
    string tests [$];
    int first;
    for (int p = 0; p < MAX_CMD; p++)
      packet_cycle[p] = 0;
    for (int p = 0; p < MAX_CMD + 16; p++)
      done_cycle[p] = 0;
    for (int k = 0; k < 4; k++)
      kind_seen_cycle[k] = -1;
    for (int i = 0; i < 16; i++) begin
      half_tag[i] = '0;
      half_tag_valid[i] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    if ($value$plusargs("seed=%d", seed)) begin
      gram_random = gram_random ^ 32'(seed);
      cmd_random = cmd_random ^ 32'(seed);
      res_random = res_random ^ 32'(seed);
    end

    // both resets from power-up
    wait_cycles(8);
    at_control();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_fall = 0;
    core_rise = core_cycle;
    cfg_fall = 0;
    cfg_rise = cfg_cycle;
    while (core_cycle < core_rise + 3 || cfg_cycle < cfg_rise + 3)
      at_control();
    core_checks = 1'b1;
    cfg_checks = 1'b1;
    last_progress = core_cycle;

    // a list of tests runs them in turn, with a core reset between them
    foreach (tests[t]) begin
      test_name = tests[t];
      scripted = 1'b0;
      if (t > 0)
        restart_core();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "backpressure": test_backpressure();
        "slots": test_slots();
        "pool": test_pool();
        "axi": test_axi();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "errors": test_errors();
        "closed_slot", "old_tag", "tag_wrap", "empty_block", "stream_ahead", "held_wrap", "short_cfg_reset":
          run_script(test_name);
        default: fail({"unknown test ", test_name});
      endcase
    end
    pass();
  end

endmodule
