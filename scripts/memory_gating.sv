`timescale 1ns / 1ps

// each memory against a twin on the free-running clock: the gated macro must give the same read data in every cycle
module memory_gating_probe #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             gated_clk,
  input logic             ce,
  input logic             we,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] wdata,
  input logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] twin_words [0:255];
  logic [WIDTH-1:0] twin_rdata;
  longint cycles = 0;
  longint accesses = 0;
  longint gated_edges = 0;
  longint mismatches = 0;
  bit started = 1'b0;

  // counted from the first edge at which the enable is known, since the gate passes unknown edges before reset
  always @(posedge clk)
    if (ce === 1'b0 || ce === 1'b1)
      started <= 1'b1;

  always @(posedge clk) begin
    if (started)
      cycles++;
    if (started && ce === 1'b1) begin
      accesses++;
      if (we === 1'b1)
        twin_words[addr] <= wdata;
      twin_rdata <= twin_words[addr];
    end
  end

  always @(posedge gated_clk)
    if (started)
      gated_edges++;

  // read data settle after the edge, so they are compared at the falling one
  always @(negedge clk) begin
    if (rdata !== twin_rdata) begin
      mismatches++;
      if (mismatches <= 5)
        $display("memory-gating: %m read %h, its twin %h, at %0t", rdata, twin_rdata, $time);
    end
  end

  final begin
    $display("memory-gating: %m %0d cycles, %0d accesses, %0d gated clock edges, %0d mismatches", cycles, accesses,
             gated_edges, mismatches);
    if (mismatches != 0 || gated_edges != accesses)
      $display("memory-gating: FAIL at %m");
  end

endmodule

bind lmus_sram_256x64 memory_gating_probe #(.WIDTH(64)) u_gating_probe (.*);
bind lmus_sram_256x32 memory_gating_probe #(.WIDTH(32)) u_gating_probe (.*);
