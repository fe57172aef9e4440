module ptr_butterfly (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset,
  input  logic              sample_valid,
  input  logic [31:0]       sample,
  input  logic              staged_valid,
  input  logic              product_valid,
  input  logic signed [9:0] coef_a,
  input  logic signed [9:0] coef_br,
  input  logic signed [9:0] coef_bi,
  output logic [31:0]       rotated
);

  logic        staging_clk;
  logic        product_clk;
  logic        sum_clk;

  logic [31:0]       staged;
  logic signed [7:0] x_i;
  logic signed [7:0] x_q;
  logic signed [7:0] y_i;
  logic signed [7:0] y_q;

  logic signed [17:0] a_xi;
  logic signed [17:0] a_xq;
  logic signed [17:0] a_yi;
  logic signed [17:0] a_yq;
  logic signed [17:0] br_xi;
  logic signed [17:0] br_xq;
  logic signed [17:0] br_yi;
  logic signed [17:0] br_yq;
  logic signed [17:0] bi_xi;
  logic signed [17:0] bi_xq;
  logic signed [17:0] bi_yi;
  logic signed [17:0] bi_yq;

  logic signed [19:0] sum_xi;
  logic signed [19:0] sum_xq;
  logic signed [19:0] sum_yi;
  logic signed [19:0] sum_yq;
  logic signed [7:0]  rounded_xi;
  logic signed [7:0]  rounded_xq;
  logic signed [7:0]  rounded_yi;
  logic signed [7:0]  rounded_yq;

  // staging register
  ptr_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (sample_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged <= sample;
  end

  assign x_i = staged[7:0];
  assign x_q = staged[15:8];
  assign y_i = staged[23:16];
  assign y_q = staged[31:24];

  // stage 5 products
  ptr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (staged_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    a_xi <= coef_a * x_i;
    a_xq <= coef_a * x_q;
    a_yi <= coef_a * y_i;
    a_yq <= coef_a * y_q;
    br_xi <= coef_br * x_i;
    br_xq <= coef_br * x_q;
    br_yi <= coef_br * y_i;
    br_yq <= coef_br * y_q;
    bi_xi <= coef_bi * x_i;
    bi_xq <= coef_bi * x_q;
    bi_yi <= coef_bi * y_i;
    bi_yq <= coef_bi * y_q;
  end

  // stage 6 sums
  assign sum_xi = 20'(a_xi) - 20'(br_yi) - 20'(bi_yq);
  assign sum_xq = 20'(a_xq) - 20'(br_yq) + 20'(bi_yi);
  assign sum_yi = 20'(br_xi) - 20'(bi_xq) + 20'(a_yi);
  assign sum_yq = 20'(br_xq) + 20'(bi_xi) + 20'(a_yq);

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (8)
  ) u_round_xi (
    .value  (sum_xi),
    .result (rounded_xi)
  );

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (8)
  ) u_round_xq (
    .value  (sum_xq),
    .result (rounded_xq)
  );

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (8)
  ) u_round_yi (
    .value  (sum_yi),
    .result (rounded_yi)
  );

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (8)
  ) u_round_yq (
    .value  (sum_yq),
    .result (rounded_yq)
  );

  ptr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    rotated <= {rounded_yq, rounded_yi, rounded_xq, rounded_xi};
  end

endmodule
