module ptr_gradient (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               stokes_valid,
  input  logic               weighted_valid,
  input  logic signed [16:0] s1,
  input  logic signed [17:0] s2,
  input  logic signed [17:0] s3,
  input  logic signed [9:0]  cos_phi,
  input  logic signed [9:0]  sin_phi,
  input  logic signed [9:0]  cos_br,
  input  logic signed [9:0]  cos_bi,
  output logic signed [23:0] theta_product,
  output logic signed [23:0] phi_product
);

  logic weighted_clk;
  logic product_clk;

  logic signed [28:0] theta_sum;
  logic signed [28:0] phi_sum;
  logic signed [11:0] theta_rounded;
  logic signed [11:0] phi_rounded;
  logic signed [11:0] s1_rounded;

  logic signed [11:0] theta_weighted;
  logic signed [11:0] phi_weighted;
  logic signed [11:0] s1_scaled;

  // stage 9 trig-weighted sums
  assign theta_sum = s2 * cos_phi + s3 * sin_phi;
  assign phi_sum = s3 * cos_br - s2 * cos_bi;

  ptr_round_sat #(
    .IN_WIDTH  (29),
    .SHIFT     (14),
    .OUT_WIDTH (12)
  ) u_round_theta (
    .value  (theta_sum),
    .result (theta_rounded)
  );

  ptr_round_sat #(
    .IN_WIDTH  (29),
    .SHIFT     (14),
    .OUT_WIDTH (12)
  ) u_round_phi (
    .value  (phi_sum),
    .result (phi_rounded)
  );

  ptr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (5),
    .OUT_WIDTH (12)
  ) u_round_s1 (
    .value  (s1),
    .result (s1_rounded)
  );

  ptr_clock_gate u_weighted_gate (
    .clk         (clk),
    .enable      (stokes_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (weighted_clk)
  );

  always_ff @(posedge weighted_clk) begin
    theta_weighted <= theta_rounded;
    phi_weighted <= phi_rounded;
    s1_scaled <= s1_rounded;
  end

  // stage 10 products with s1
  ptr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (weighted_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    theta_product <= s1_scaled * theta_weighted;
    phi_product <= s1_scaled * phi_weighted;
  end

endmodule
