module ptr_angle_update #(
  parameter int GRAD_LANES = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        gradient_valid,
  input  logic                        freeze,
  input  logic                        adapt_enable,
  input  logic                        gradient_tag,
  input  logic [GRAD_LANES-1:0][23:0] theta_products,
  input  logic [GRAD_LANES-1:0][23:0] phi_products,
  input  logic [4:0]                  theta_shift,
  input  logic [4:0]                  phi_shift,
  input  logic                        theta_write,
  input  logic                        phi_write,
  input  logic [11:0]                 write_value,
  output logic signed [19:0]          theta_angle,
  output logic [19:0]                 phi_angle,
  output logic                        negate
);

  localparam logic signed [21:0] THETA_LIMIT = 22'sd262144;
  localparam logic signed [11:0] CODE_LIMIT = 12'sd1024;

  logic               capture;
  logic               step_clk;
  logic               angle_clk;
  logic signed [24:0] theta_total;
  logic signed [24:0] phi_total;
  logic signed [19:0] theta_rounded;
  logic signed [19:0] phi_rounded;

  logic               step_valid;
  logic signed [19:0] theta_step;
  logic signed [19:0] phi_step;
  logic               step_tag;

  logic signed [20:0] theta_delta;
  logic signed [21:0] theta_next;
  logic               reflect;
  logic [19:0]        phi_next;
  logic signed [11:0] forced_code;
  logic signed [11:0] clamped_code;

  // stage 11 gradient sum and step shift
  always_comb begin
    theta_total = '0;
    phi_total = '0;
    for (int lane = 0; lane < GRAD_LANES; lane++) begin
      theta_total = theta_total + 25'(signed'(theta_products[lane]));
      phi_total = phi_total + 25'(signed'(phi_products[lane]));
    end
  end

  ptr_step_round u_theta_round (
    .gradient (theta_total),
    .shift    (theta_shift),
    .step     (theta_rounded)
  );

  ptr_step_round u_phi_round (
    .gradient (phi_total),
    .shift    (phi_shift),
    .step     (phi_rounded)
  );

  assign capture = gradient_valid & ~freeze & adapt_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= capture;
    end
  end

  ptr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    theta_step <= theta_rounded;
    phi_step <= phi_rounded;
    step_tag <= gradient_tag;
  end

  // stage 12 update with reflection at the clamp
  assign theta_delta = (step_tag == negate) ? 21'(theta_step) : -21'(theta_step);
  assign theta_next = 22'(theta_angle) + 22'(theta_delta);
  assign reflect = (theta_next > THETA_LIMIT) | (theta_next < -THETA_LIMIT);
  assign phi_next = phi_angle + phi_step;

  assign forced_code = write_value;
  assign clamped_code = (forced_code > CODE_LIMIT) ? CODE_LIMIT : (forced_code < -CODE_LIMIT) ? -CODE_LIMIT : forced_code;

  ptr_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (step_valid | theta_write | phi_write | reset),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    if (reset) begin
      theta_angle <= '0;
      phi_angle <= '0;
      negate <= 1'b0;
    end else if (theta_write) begin
      theta_angle <= {clamped_code, 8'h00};
      negate <= 1'b0;
    end else if (phi_write) begin
      phi_angle <= {write_value, 8'h00};
    end else if (step_valid) begin
      if (reflect) begin
        phi_angle <= phi_next ^ 20'h80000;
        negate <= ~negate;
      end else begin
        theta_angle <= theta_next[19:0];
        phi_angle <= phi_next;
      end
    end
  end

endmodule
