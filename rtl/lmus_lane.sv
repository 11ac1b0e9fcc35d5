module lmus_lane (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [5:0]  issue_tag,
  input  logic [35:0] entry,
  input  logic [35:0] scale,
  input  logic [35:0] column,

  output logic        result_valid,
  output logic [5:0]  result_tag,
  output logic [35:0] result
);

  // product term with its rounding carry
  function automatic logic [18:0] product_term(input logic signed [17:0] a, input logic signed [17:0] b);
    logic signed [34:0] product;
    logic               carry;
    product = 35'(a * b);
    carry   = product[16] && (|product[15:0] || product[17]);
    if (a == -18'sd131072 && b == -18'sd131072)
      product_term = {18'h1FFFF, 1'b0};
    else
      product_term = {product[34:17], carry};
  endfunction

  // operands
  logic        valid_q;
  logic [5:0]  tag_q;
  logic [17:0] entry_re_q;
  logic [17:0] entry_im_q;
  logic [17:0] scale_re_q;
  logic [17:0] scale_im_q;
  logic [17:0] column_re_q;
  logic [17:0] column_im_q;
  logic        operand_clk;

  lmus_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (issue_valid || core_rst),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      valid_q <= 1'b0;
    else
      valid_q <= issue_valid;
  end

  always_ff @(posedge operand_clk) begin
    tag_q       <= issue_tag;
    entry_re_q  <= entry[17:0];
    entry_im_q  <= entry[35:18];
    scale_re_q  <= scale[17:0];
    scale_im_q  <= scale[35:18];
    column_re_q <= column[17:0];
    column_im_q <= column[35:18];
  end

  // products
  logic [18:0] term [4];

  assign term[0] = product_term(scale_re_q, column_re_q);
  assign term[1] = product_term(scale_im_q, column_im_q);
  assign term[2] = product_term(scale_im_q, column_re_q);
  assign term[3] = product_term(scale_re_q, column_im_q);

  logic        product_valid_q;
  logic [5:0]  product_tag_q;
  logic [17:0] product_entry_re_q;
  logic [17:0] product_entry_im_q;
  logic [17:0] quotient_q [4];
  logic [3:0]  carry_q;
  logic        product_clk;

  lmus_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      product_valid_q <= 1'b0;
    else
      product_valid_q <= valid_q;
  end

  always_ff @(posedge product_clk) begin
    product_tag_q      <= tag_q;
    product_entry_re_q <= entry_re_q;
    product_entry_im_q <= entry_im_q;
    for (int k = 0; k < 4; k++) begin
      quotient_q[k] <= term[k][18:1];
      carry_q[k]    <= term[k][0];
    end
  end

  // a - l conj(c), saturated once
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;
  logic [17:0]        result_re;
  logic [17:0]        result_im;

  assign sum_re = 21'(signed'(product_entry_re_q)) - 21'(signed'(quotient_q[0])) - 21'(signed'(quotient_q[1]))
                - 21'(carry_q[0]) - 21'(carry_q[1]);
  assign sum_im = 21'(signed'(product_entry_im_q)) - 21'(signed'(quotient_q[2])) + 21'(signed'(quotient_q[3]))
                - 21'(carry_q[2]) + 21'(carry_q[3]);

  function automatic logic [17:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd131071)
      saturate = 18'h1FFFF;
    else if (value < -21'sd131072)
      saturate = 18'h20000;
    else
      saturate = value[17:0];
  endfunction

  assign result_re = saturate(sum_re);
  assign result_im = saturate(sum_im);

  logic        result_valid_q;
  logic [5:0]  result_tag_q;
  logic [17:0] result_re_q;
  logic [17:0] result_im_q;
  logic        result_clk;

  lmus_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (product_valid_q || core_rst),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst)
      result_valid_q <= 1'b0;
    else
      result_valid_q <= product_valid_q;
  end

  always_ff @(posedge result_clk) begin
    result_tag_q <= product_tag_q;
    result_re_q  <= result_re;
    result_im_q  <= result_im;
  end

  assign result_valid = result_valid_q;
  assign result_tag   = result_tag_q;
  assign result       = {result_im_q, result_re_q};

endmodule
