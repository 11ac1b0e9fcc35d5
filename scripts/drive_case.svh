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

  // both clocks rise in one step, inputs change a little after the clk_core edge and are read a little before it
  localparam real PERIOD_NS = 1.25;
  localparam real DRIVE_NS = 0.3;
  localparam real SAMPLE_NS = 1.15;
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      cycle = cycle + 1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  task automatic core_edge();
    @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  // from a drive point to just before the next edge
  task automatic sample_point();
    #(SAMPLE_NS - DRIVE_NS);
  endtask

  // case files
  string case_dir = "tests/cases/workload";
  logic [31:0] counts [8];
  logic [128:0] gram_beats [16384];
  logic [63:0] commands [1024];
  logic [31:0] pool_words [16];
  logic [31:0] tput_words [256];
  int gram_total;
  int command_total;

  task automatic read_case();
    int file;
    void'($value$plusargs("case=%s", case_dir));
    file = $fopen({case_dir, "/counts.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot read %s/counts.hex", case_dir);
    $fclose(file);
    $readmemh({case_dir, "/counts.hex"}, counts);
    gram_total = int'(counts[0]);
    command_total = int'(counts[1]);
    if ($isunknown(counts[1]) || gram_total < 1 || gram_total > 16384 || command_total < 1 || command_total > 1024)
      $fatal(1, "%s/counts.hex: %0d Gram beats and %0d commands are out of range", case_dir, gram_total, command_total);
    $readmemh({case_dir, "/gram.hex"}, gram_beats, 0, gram_total - 1);
    $readmemh({case_dir, "/cmd.hex"}, commands, 0, command_total - 1);
    $readmemh({case_dir, "/pool.hex"}, pool_words);
    $readmemh({case_dir, "/tput.hex"}, tput_words);
    if ($isunknown(gram_beats[gram_total - 1]) || $isunknown(commands[command_total - 1])
        || $isunknown(pool_words[15]) || $isunknown(tput_words[255]))
      $fatal(1, "%s: a file is shorter than counts.hex says", case_dir);
    $display("read %s: %0d Gram beats, %0d commands, 16 pool words, 256 throughput words", case_dir, gram_total,
             command_total);
  endtask

  // axi4-lite write, both channels at once, response taken at once
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (axi_awvalid || axi_wvalid || axi_bready) begin
      bit cfg_rises;
      bit address_taken;
      bit data_taken;
      bit response_taken;
      sample_point();
      cfg_rises = !clk_cfg;
      address_taken = cfg_rises && axi_awvalid && axi_awready;
      data_taken = cfg_rises && axi_wvalid && axi_wready;
      response_taken = cfg_rises && axi_bready && axi_bvalid;
      if (response_taken && axi_bresp != 2'b00)
        $fatal(1, "write to 0x%03h answered %b", address, axi_bresp);
      core_edge();
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
      if (response_taken)
        axi_bready = 1'b0;
    end
  endtask

  task automatic write_tables();
    for (int i = 0; i < 16; i++)
      axi_write(12'h100 + 12'(4 * i), pool_words[i]);
    for (int u = 0; u < 256; u++)
      axi_write(12'h400 + 12'(4 * u), tput_words[u]);
  endtask

  // streams without gaps, each beat held until it is taken
  task automatic send_gram(input int beats);
    bit taken;
    for (int i = 0; i < beats; i++) begin
      gram_valid = 1'b1;
      {gram_last, gram_data} = gram_beats[i];
      do begin
        sample_point();
        taken = gram_ready;
        core_edge();
      end while (!taken);
    end
    gram_valid = 1'b0;
  endtask

  task automatic send_commands(input int number);
    bit taken;
    for (int i = 0; i < number; i++) begin
      cmd_valid = 1'b1;
      cmd_data = commands[i];
      do begin
        sample_point();
        taken = cmd_ready;
        core_edge();
      end while (!taken);
    end
    cmd_valid = 1'b0;
  endtask
