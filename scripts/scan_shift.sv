`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam real PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 3.0;
  localparam real SAMPLE_NS = 9.0;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional inputs rest, both clocks run together at the shift period
  lmus dut (
    .clk_core    (clk),
    .clk_cfg     (clk),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .gram_valid  (1'b0),
    .gram_ready  (),
    .gram_data   (128'd0),
    .gram_last   (1'b0),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .cmd_data    (64'd0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .res_last    (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // each entry is twice the chain's length plus one where the chain inverts
  logic [31:0] chain_words [CHAINS];
  int lengths [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;
  string chains_path;

  // a different xorshift sequence on every chain, bit k entering before clock edge k
  function automatic bit pattern_bit(input int chain, input int k);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    for (int i = 0; i <= k % 97; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    return state[k % 32];
  endfunction

  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "no +chains= file");
    foreach (chain_words[i])
      chain_words[i] = 'x;
    $readmemh(chains_path, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain])) begin
        $display("scan-shift: FAIL, %s has no entry for chain %0d", chains_path, chain);
        $fatal(1, "scan-shift failed");
      end
      lengths[chain] = int'(chain_words[chain] >> 1);
      inverts[chain] = chain_words[chain][0];
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan-shift: read %s, %0d chains, longest %0d flops, %0d pattern bits each", chains_path, CHAINS,
             longest, PATTERN_BITS);

    // edge k takes pattern bit k, and after edge m the chain's end shows bit m - length + 1
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 1);
    for (int edge_index = 1; edge_index <= longest + PATTERN_BITS; edge_index++) begin
      @(posedge clk);
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      #(SAMPLE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int k;
        k = edge_index - lengths[chain] + 1;
        if (k >= 1 && k <= PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, k) ^ inverts[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = k;
          end
        end
      end
    end

    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != PATTERN_BITS || mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at bit %0d, MISS", chain, lengths[chain],
                 inverts[chain] ? "inverting" : "not inverting", mismatches[chain], compared[chain],
                 first_mismatch[chain]);
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted through, ok", chain, lengths[chain],
                 inverts[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan-shift failed");
    end
    $display("scan-shift: PASS, %0d chains", CHAINS);
    $finish;
  endtask

endmodule
