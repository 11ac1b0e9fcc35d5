`timescale 1ns / 1ps

module reset_xcheck;

  `include "drive_case.svh"

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 40000;

  typedef enum int {CONTROL, DATA} kind_t;

  // outputs by kind, control outputs are checked from the release of both resets on, the rest after the first result
  function automatic logic [63:0] output_value(input int index);
    case (index)
      0: return 64'(gram_ready);
      1: return 64'(cmd_ready);
      2: return 64'(res_valid);
      3: return 64'(res_last);
      4: return 64'(axi_awready);
      5: return 64'(axi_wready);
      6: return 64'(axi_bvalid);
      7: return 64'(axi_bresp);
      8: return 64'(axi_arready);
      9: return 64'(axi_rvalid);
      10: return 64'(axi_rresp);
      11: return 64'(scan_out);
      12: return res_data;
      default: return 64'(axi_rdata);
    endcase
  endfunction

  localparam int OUTPUTS = 14;
  localparam string NAMES [OUTPUTS] = '{"gram_ready", "cmd_ready", "res_valid", "res_last", "axi_awready",
                                         "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid",
                                         "axi_rresp", "scan_out", "res_data", "axi_rdata"};
  localparam int WIDTHS [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 2, 1, 1, 2, 16, 64, 32};
  localparam kind_t KINDS [OUTPUTS] = '{CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL,
                                        CONTROL, CONTROL, CONTROL, CONTROL, DATA, DATA};

  bit control_armed = 1'b0;
  bit data_armed = 1'b0;
  longint checked [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint release_cycle = -1;
  longint result_cycle = -1;

  function automatic bit unknown(input int index);
    logic [63:0] value;
    value = output_value(index);
    for (int bit_index = 0; bit_index < WIDTHS[index]; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  // every output just before every clk_core edge
  initial begin
    foreach (checked[i]) begin
      checked[i] = 0;
      first_unknown[i] = -1;
    end
    forever begin
      @(posedge clk_core);
      #(SAMPLE_NS);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (KINDS[i] == CONTROL ? control_armed : data_armed) begin
          checked[i]++;
          if (first_unknown[i] < 0 && unknown(i))
            first_unknown[i] = cycle;
        end
      end
    end
  end

  task automatic report();
    int misses;
    misses = 0;
    $display("both resets released at clk_core cycle %0d, first result packet ended at cycle %0d", release_cycle,
             result_cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
      string verdict;
      if (checked[i] == 0) begin
        verdict = "MISS, never checked";
        misses++;
      end else if (first_unknown[i] >= 0) begin
        verdict = $sformatf("MISS, unknown at cycle %0d", first_unknown[i]);
        misses++;
      end else begin
        verdict = "ok";
      end
      $display("%s (%s): %0d samples from cycle %0d, %s", NAMES[i], KINDS[i] == CONTROL ? "control" : "data",
               checked[i], KINDS[i] == CONTROL ? release_cycle : result_cycle, verdict);
    end
    if (misses != 0) begin
      $display("reset-xcheck: FAIL, %0d of %0d outputs unknown or unchecked", misses, OUTPUTS);
      $fatal(1, "reset-xcheck failed");
    end
    $display("reset-xcheck: PASS, %0d outputs", OUTPUTS);
    $finish;
  endtask

  // resets held with the clocks running, then released together
  initial begin
    read_case();
    repeat (RESET_CYCLES)
      core_edge();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    release_cycle = cycle;
    control_armed = 1'b1;
    write_tables();
    fork
      send_gram(gram_total);
      send_commands(1);
    join_none
    res_ready = 1'b1;
    do begin
      sample_point();
      if (res_valid === 1'b1 && res_last === 1'b1)
        result_cycle = cycle;
      core_edge();
    end while (result_cycle < 0);
    data_armed = 1'b1;
    repeat (SETTLE_CYCLES)
      core_edge();
    disable fork;
    report();
  end

  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $display("watchdog: no result packet after %0d clk_core cycles", WATCHDOG_CYCLES);
    report();
  end

endmodule
