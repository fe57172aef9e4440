module ptr_stokes (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               rotated_valid,
  input  logic               product_valid,
  input  logic [31:0]        rotated,
  output logic signed [16:0] s1,
  output logic signed [17:0] s2,
  output logic signed [17:0] s3
);

  logic product_clk;
  logic sum_clk;

  logic signed [7:0] x_i;
  logic signed [7:0] x_q;
  logic signed [7:0] y_i;
  logic signed [7:0] y_q;

  logic signed [15:0] square_xi;
  logic signed [15:0] square_xq;
  logic signed [15:0] square_yi;
  logic signed [15:0] square_yq;
  logic [14:0]        xi_xi;
  logic [14:0]        xq_xq;
  logic [14:0]        yi_yi;
  logic [14:0]        yq_yq;
  logic signed [15:0] xi_yi;
  logic signed [15:0] xq_yq;
  logic signed [15:0] xi_yq;
  logic signed [15:0] xq_yi;

  logic signed [16:0] cross_real;
  logic signed [16:0] cross_imag;
  logic signed [16:0] half_s2;
  logic signed [16:0] half_s3;

  assign x_i = rotated[7:0];
  assign x_q = rotated[15:8];
  assign y_i = rotated[23:16];
  assign y_q = rotated[31:24];

  // stage 7 products, a square is at most 16384 so its sign bit is not stored
  assign square_xi = x_i * x_i;
  assign square_xq = x_q * x_q;
  assign square_yi = y_i * y_i;
  assign square_yq = y_q * y_q;

  ptr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rotated_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    xi_xi <= square_xi[14:0];
    xq_xq <= square_xq[14:0];
    yi_yi <= square_yi[14:0];
    yq_yq <= square_yq[14:0];
    xi_yi <= x_i * y_i;
    xq_yq <= x_q * y_q;
    xi_yq <= x_i * y_q;
    xq_yi <= x_q * y_i;
  end

  // stage 8 sums
  assign cross_real = xi_yi + xq_yq;
  assign cross_imag = xi_yq - xq_yi;

  ptr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    s1 <= signed'({2'b00, xi_xi}) + signed'({2'b00, xq_xq}) - signed'({2'b00, yi_yi}) - signed'({2'b00, yq_yq});
    half_s2 <= cross_real;
    half_s3 <= cross_imag;
  end

  assign s2 = {half_s2, 1'b0};
  assign s3 = {half_s3, 1'b0};

endmodule
