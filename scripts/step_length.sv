`timescale 1ns / 1ps

module step_length;

  `include "drive_case.svh"

  localparam int WATCHDOG_CYCLES = 100000;
  localparam logic [2:0] START = 3'd3;

  int results = 0;
  bit armed = 1'b0;

  // registered pivot indices as the sequencer takes them, from the end of reset on
  initial begin
    wait (armed);
    forever begin
      @(posedge clk_core);
      #(SAMPLE_NS);
      if (dut.u_seq.pivot_valid === 1'b1) begin
        int context_index;
        context_index = int'(dut.u_seq.pivot_context);
        $display("pivot %0d context %0d first %0d index %0d subband %0d", cycle, context_index,
                 dut.u_seq.state_q[context_index] == START, dut.u_seq.pivot[context_index],
                 dut.u_seq.context_sub_q[context_index]);
      end else if (dut.u_seq.pivot_valid !== 1'b0) begin
        $display("unknown pivot_valid at cycle %0d", cycle);
      end
      if (cmd_valid && cmd_ready === 1'b1)
        $display("command %0d", cycle);
      if (res_ready && res_valid === 1'b1 && res_last === 1'b1) begin
        results++;
        $display("result %0d", cycle);
      end
    end
  end

  initial begin
    read_case();
    repeat (16)
      core_edge();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (2)
      core_edge();
    armed = 1'b1;
    write_tables();
    res_ready = 1'b1;
    fork
      send_gram(gram_total);
      send_commands(command_total);
    join_none
    wait (results == command_total);
    core_edge();
    $display("end %0d results %0d of %0d", cycle, results, command_total);
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $display("watchdog at cycle %0d: results %0d of %0d", cycle, results, command_total);
    $finish;
  end

endmodule
