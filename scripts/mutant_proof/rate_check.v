// Two copies of the rate unit with every input shared but the pivot event's fields, which each copy takes free while
// the event's valid bit is low and equal to the other's while it is high. The outputs must be equal in every cycle:
// the rate unit does not let a pivot field that arrives without its valid bit reach an output. The core reset is
// asserted in the first cycle and free from the second on; scan_en is held low.
module rate_check (
  input        clk,
  input        core_rst_n,
  input        grp_valid,
  input        grp_set,
  input [15:0] grp_slot,
  input [7:0]  grp_tag,
  input [3:0]  grp_nfield,
  input [3:0]  grp_n,
  input [63:0] grp_ids,
  input        grp_malformed,
  input        grp_old,
  input        piv_valid,
  input [45:0] piv_first,
  input [45:0] piv_second,
  input        end_valid,
  input        end_set,
  input        end_missing,
  input        tp_req,
  input        tp_we,
  input [7:0]  tp_addr,
  input [31:0] tp_wdata,
  input        res_ready
);

  reg  started = 1'b0;
  wire core_rst = !started || !core_rst_n;

  always @(posedge clk)
    started <= 1'b1;

  wire [1:0]  set_busy_a, set_busy_b;
  wire        tp_gnt_a, tp_gnt_b;
  wire [31:0] tp_rdata_a, tp_rdata_b;
  wire        res_valid_a, res_valid_b;
  wire [63:0] res_data_a, res_data_b;
  wire        res_last_a, res_last_b;
  wire        ev_result_a, ev_result_b;

  // piv_set, piv_sub, piv_step, piv_pos, piv_d and piv_s2, in that order from the top
  wire [45:0] piv_a = piv_first;
  wire [45:0] piv_b = piv_valid ? piv_first : piv_second;

  lmus_rate u_a (
    .clk (clk), .core_rst (core_rst), .scan_en (1'b0),
    .grp_valid (grp_valid), .grp_set (grp_set), .grp_slot (grp_slot), .grp_tag (grp_tag), .grp_nfield (grp_nfield),
    .grp_n (grp_n), .grp_ids (grp_ids), .grp_malformed (grp_malformed), .grp_old (grp_old),
    .piv_valid (piv_valid), .piv_set (piv_a[45]), .piv_sub (piv_a[44:42]), .piv_step (piv_a[41:39]),
    .piv_pos (piv_a[38:36]), .piv_d (piv_a[35:18]), .piv_s2 (piv_a[17:0]),
    .end_valid (end_valid), .end_set (end_set), .end_missing (end_missing), .set_busy (set_busy_a),
    .tp_req (tp_req), .tp_we (tp_we), .tp_addr (tp_addr), .tp_wdata (tp_wdata), .tp_gnt (tp_gnt_a),
    .tp_rdata (tp_rdata_a), .res_valid (res_valid_a), .res_ready (res_ready), .res_data (res_data_a),
    .res_last (res_last_a), .ev_result (ev_result_a)
  );

  lmus_rate u_b (
    .clk (clk), .core_rst (core_rst), .scan_en (1'b0),
    .grp_valid (grp_valid), .grp_set (grp_set), .grp_slot (grp_slot), .grp_tag (grp_tag), .grp_nfield (grp_nfield),
    .grp_n (grp_n), .grp_ids (grp_ids), .grp_malformed (grp_malformed), .grp_old (grp_old),
    .piv_valid (piv_valid), .piv_set (piv_b[45]), .piv_sub (piv_b[44:42]), .piv_step (piv_b[41:39]),
    .piv_pos (piv_b[38:36]), .piv_d (piv_b[35:18]), .piv_s2 (piv_b[17:0]),
    .end_valid (end_valid), .end_set (end_set), .end_missing (end_missing), .set_busy (set_busy_b),
    .tp_req (tp_req), .tp_we (tp_we), .tp_addr (tp_addr), .tp_wdata (tp_wdata), .tp_gnt (tp_gnt_b),
    .tp_rdata (tp_rdata_b), .res_valid (res_valid_b), .res_ready (res_ready), .res_data (res_data_b),
    .res_last (res_last_b), .ev_result (ev_result_b)
  );

  // in every cycle, the reset cycle included
  always @*
    equal: assert ({set_busy_a, tp_gnt_a, tp_rdata_a, res_valid_a, res_data_a, res_last_a, ev_result_a}
                   == {set_busy_b, tp_gnt_b, tp_rdata_b, res_valid_b, res_data_b, res_last_b, ev_result_b});

endmodule
