module ptr_trig (
  input  logic              clk,
  input  logic [11:0]       theta_code,
  input  logic [11:0]       phi_code,
  input  logic              negate,
  output logic [1:0][9:0]   lane_a,
  output logic [1:0][9:0]   lane_br,
  output logic [1:0][9:0]   lane_bi,
  output logic signed [9:0] cos_phi,
  output logic signed [9:0] sin_phi,
  output logic signed [9:0] cos_br,
  output logic signed [9:0] cos_bi,
  output logic              tag
);

  localparam int COS_THETA = 0;
  localparam int SIN_THETA = 1;
  localparam int COS_PHI   = 2;
  localparam int SIN_PHI   = 3;

  logic [10:0]       theta_rest;
  logic [10:0]       theta_complement;
  logic [10:0]       phi_rest;
  logic [10:0]       phi_complement;
  logic [3:0][10:0]  wave_point;
  logic [3:0]        wave_negative;

  logic [3:0][11:0]  stage1_value;
  logic [3:0][6:0]   stage1_slope;
  logic [3:0][4:0]   stage1_fraction;
  logic [3:0]        stage1_negative;
  logic              stage1_negate;

  logic [3:0][9:0]   stage2_trig;
  logic              stage2_negate;

  logic signed [19:0] product_br;
  logic signed [19:0] product_bi;
  logic signed [9:0]  rounded_br;
  logic signed [9:0]  rounded_bi;
  logic signed [9:0]  stage3_a;
  logic signed [9:0]  stage3_br;
  logic signed [9:0]  stage3_bi;
  logic signed [9:0]  stage3_cos_phi;
  logic signed [9:0]  stage3_sin_phi;
  logic               stage3_negate;

  logic signed [19:0] product_cos_br;
  logic signed [19:0] product_cos_bi;
  logic signed [9:0]  rounded_cos_br;
  logic signed [9:0]  rounded_cos_bi;
  logic signed [9:0]  signed_a;
  logic signed [9:0]  signed_br;
  logic signed [9:0]  signed_bi;

  // quadrant fold
  assign theta_rest = {1'b0, theta_code[9:0]};
  assign theta_complement = 11'd1024 - theta_rest;
  assign phi_rest = {1'b0, phi_code[9:0]};
  assign phi_complement = 11'd1024 - phi_rest;

  assign wave_point[COS_THETA] = theta_code[10] ? theta_rest : theta_complement;
  assign wave_point[SIN_THETA] = theta_code[10] ? theta_complement : theta_rest;
  assign wave_point[COS_PHI] = phi_code[10] ? phi_rest : phi_complement;
  assign wave_point[SIN_PHI] = phi_code[10] ? phi_complement : phi_rest;

  assign wave_negative[COS_THETA] = theta_code[11] ^ theta_code[10];
  assign wave_negative[SIN_THETA] = theta_code[11];
  assign wave_negative[COS_PHI] = phi_code[11] ^ phi_code[10];
  assign wave_negative[SIN_PHI] = phi_code[11];

  // stage 1 table read
  for (genvar i = 0; i < 4; i++) begin : g_read
    logic [5:0]  index;
    logic [11:0] value;
    logic [6:0]  slope;

    assign index = wave_point[i][10] ? 6'd63 : wave_point[i][9:4];

    ptr_trig_table u_table (
      .index (index),
      .value (value),
      .slope (slope)
    );

    always_ff @(posedge clk) begin
      stage1_value[i] <= value;
      stage1_slope[i] <= slope;
      stage1_fraction[i] <= wave_point[i][10] ? 5'd16 : {1'b0, wave_point[i][3:0]};
      stage1_negative[i] <= wave_negative[i];
    end
  end

  always_ff @(posedge clk) begin
    stage1_negate <= negate;
  end

  // stage 2 interpolation
  for (genvar i = 0; i < 4; i++) begin : g_interpolate
    logic [11:0]       slope_part;
    logic [17:0]       interpolated;
    logic signed [9:0] magnitude;

    assign slope_part = stage1_slope[i] * stage1_fraction[i];
    assign interpolated = {2'b00, stage1_value[i], 4'b0000} + {6'b000000, slope_part};

    ptr_round_sat #(
      .IN_WIDTH  (18),
      .SHIFT     (7),
      .OUT_WIDTH (10)
    ) u_round (
      .value  (interpolated),
      .result (magnitude)
    );

    always_ff @(posedge clk) begin
      stage2_trig[i] <= stage1_negative[i] ? -magnitude : magnitude;
    end
  end

  always_ff @(posedge clk) begin
    stage2_negate <= stage1_negate;
  end

  // stage 3 coefficient products
  assign product_br = signed'(stage2_trig[SIN_THETA]) * signed'(stage2_trig[COS_PHI]);
  assign product_bi = signed'(stage2_trig[SIN_THETA]) * signed'(stage2_trig[SIN_PHI]);

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (10)
  ) u_round_br (
    .value  (product_br),
    .result (rounded_br)
  );

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (10)
  ) u_round_bi (
    .value  (product_bi),
    .result (rounded_bi)
  );

  always_ff @(posedge clk) begin
    stage3_a <= stage2_trig[COS_THETA];
    stage3_br <= rounded_br;
    stage3_bi <= rounded_bi;
    stage3_cos_phi <= stage2_trig[COS_PHI];
    stage3_sin_phi <= stage2_trig[SIN_PHI];
    stage3_negate <= stage2_negate;
  end

  // stage 4 phase gradient weights
  assign product_cos_br = stage3_a * stage3_br;
  assign product_cos_bi = stage3_a * stage3_bi;

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (10)
  ) u_round_cos_br (
    .value  (product_cos_br),
    .result (rounded_cos_br)
  );

  ptr_round_sat #(
    .IN_WIDTH  (20),
    .SHIFT     (9),
    .OUT_WIDTH (10)
  ) u_round_cos_bi (
    .value  (product_cos_bi),
    .result (rounded_cos_bi)
  );

  always_ff @(posedge clk) begin
    cos_phi <= stage3_cos_phi;
    sin_phi <= stage3_sin_phi;
    cos_br <= rounded_cos_br;
    cos_bi <= rounded_cos_bi;
    tag <= stage3_negate;
  end

  // stage 4 coefficient copy per lane
  // synthesis must keep both copies because each sits beside one butterfly and drives its 12 multipliers
  assign signed_a = stage3_negate ? -stage3_a : stage3_a;
  assign signed_br = stage3_negate ? -stage3_br : stage3_br;
  assign signed_bi = stage3_negate ? -stage3_bi : stage3_bi;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_a[lane] <= signed_a;
      lane_br[lane] <= signed_br;
      lane_bi[lane] <= signed_bi;
    end
  end

endmodule
