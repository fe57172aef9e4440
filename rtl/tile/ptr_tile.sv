module ptr_tile #(
  parameter int GRAD_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [12:0] cfg_data,
  input  logic        freeze,
  output logic        lock,
  output logic [31:0] hist_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        rst_n_pin;
  logic [63:0] in_data_pin;
  logic        in_valid_pin;
  logic        cfg_we_pin;
  logic [3:0]  cfg_addr_pin;
  logic [12:0] cfg_data_pin;
  logic        freeze_pin;

  logic        reset_sample;
  logic        reset_loop;
  logic        reset_status;

  logic [10:4] pipe_valid;

  logic [4:0]  theta_shift;
  logic [4:0]  phi_shift;
  logic [7:0]  lock_threshold;
  logic        adapt_enable;
  logic        theta_write;
  logic        phi_write;

  logic signed [19:0] theta_angle;
  logic [19:0]        phi_angle;
  logic               negate;

  logic [1:0][9:0]    lane_a;
  logic [1:0][9:0]    lane_br;
  logic [1:0][9:0]    lane_bi;
  logic signed [9:0]  trig_cos_phi;
  logic signed [9:0]  trig_sin_phi;
  logic signed [9:0]  trig_cos_br;
  logic signed [9:0]  trig_cos_bi;
  logic               trig_tag;

  logic [1:0][31:0]   rotated;
  logic               output_clk;

  logic [40:0]        delay [4:8];
  logic signed [9:0]  weight_cos_phi;
  logic signed [9:0]  weight_sin_phi;
  logic signed [9:0]  weight_cos_br;
  logic signed [9:0]  weight_cos_bi;
  logic               weighted_tag;
  logic               gradient_tag;

  logic [GRAD_LANES-1:0][16:0] lane_s1;
  logic [GRAD_LANES-1:0][23:0] theta_products;
  logic [GRAD_LANES-1:0][23:0] phi_products;

  logic [7:0]         error_level;
  logic               lock_state;

  // pin registers
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    in_data_pin <= in_data;
    in_valid_pin <= in_valid;
    cfg_we_pin <= cfg_we;
    cfg_addr_pin <= cfg_addr;
    cfg_data_pin <= cfg_data;
    freeze_pin <= freeze;
  end

  // local reset branches
  always_ff @(posedge clk) begin
    reset_sample <= ~rst_n_pin;
    reset_loop <= ~rst_n_pin;
    reset_status <= ~rst_n_pin;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (reset_sample) begin
      pipe_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[9:4], in_valid_pin};
      out_valid <= pipe_valid[6];
    end
  end

  // configuration
  ptr_tile_config u_config (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset_status),
    .write_enable   (cfg_we_pin),
    .address        (cfg_addr_pin),
    .data           (cfg_data_pin),
    .theta_shift    (theta_shift),
    .phi_shift      (phi_shift),
    .lock_threshold (lock_threshold),
    .adapt_enable   (adapt_enable),
    .theta_write    (theta_write),
    .phi_write      (phi_write)
  );

  // coefficients
  ptr_trig u_trig (
    .clk        (clk),
    .theta_code (theta_angle[19:8]),
    .phi_code   (phi_angle[19:8]),
    .negate     (negate),
    .lane_a     (lane_a),
    .lane_br    (lane_br),
    .lane_bi    (lane_bi),
    .cos_phi    (trig_cos_phi),
    .sin_phi    (trig_sin_phi),
    .cos_br     (trig_cos_br),
    .cos_bi     (trig_cos_bi),
    .tag        (trig_tag)
  );

  // butterflies
  for (genvar lane = 0; lane < 2; lane++) begin : g_butterfly
    ptr_butterfly u_butterfly (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset_sample),
      .sample_valid  (in_valid_pin),
      .sample        (in_data_pin[32*lane +: 32]),
      .staged_valid  (pipe_valid[4]),
      .product_valid (pipe_valid[5]),
      .coef_a        (lane_a[lane]),
      .coef_br       (lane_br[lane]),
      .coef_bi       (lane_bi[lane]),
      .rotated       (rotated[lane])
    );
  end

  // output register
  ptr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pipe_valid[6] | reset_sample),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= rotated;
  end

  // trig delay line beside the sample pipeline
  assign delay[4] = {trig_tag, trig_cos_bi, trig_cos_br, trig_sin_phi, trig_cos_phi};

  for (genvar stage = 5; stage <= 8; stage++) begin : g_delay
    logic        delay_clk;
    logic [40:0] entry;

    ptr_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (pipe_valid[stage-1] | reset_loop),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      entry <= delay[stage-1];
    end

    assign delay[stage] = entry;
  end

  assign weight_cos_phi = delay[8][9:0];
  assign weight_sin_phi = delay[8][19:10];
  assign weight_cos_br = delay[8][29:20];
  assign weight_cos_bi = delay[8][39:30];

  always_ff @(posedge clk) begin
    if (pipe_valid[8]) begin
      weighted_tag <= delay[8][40];
    end
    if (pipe_valid[9]) begin
      gradient_tag <= weighted_tag;
    end
  end

  // stokes and gradient lanes
  for (genvar lane = 0; lane < GRAD_LANES; lane++) begin : g_gradient
    logic signed [17:0] s2;
    logic signed [17:0] s3;

    ptr_stokes u_stokes (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset_loop),
      .rotated_valid (pipe_valid[6]),
      .product_valid (pipe_valid[7]),
      .rotated       (rotated[lane]),
      .s1            (lane_s1[lane]),
      .s2            (s2),
      .s3            (s3)
    );

    ptr_gradient u_gradient (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset          (reset_loop),
      .stokes_valid   (pipe_valid[8]),
      .weighted_valid (pipe_valid[9]),
      .s1             (lane_s1[lane]),
      .s2             (s2),
      .s3             (s3),
      .cos_phi        (weight_cos_phi),
      .sin_phi        (weight_sin_phi),
      .cos_br         (weight_cos_br),
      .cos_bi         (weight_cos_bi),
      .theta_product  (theta_products[lane]),
      .phi_product    (phi_products[lane])
    );
  end

  // angle loop
  ptr_angle_update #(
    .GRAD_LANES (GRAD_LANES)
  ) u_angle_update (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset_loop),
    .gradient_valid (pipe_valid[10]),
    .freeze         (freeze_pin),
    .adapt_enable   (adapt_enable),
    .gradient_tag   (gradient_tag),
    .theta_products (theta_products),
    .phi_products   (phi_products),
    .theta_shift    (theta_shift),
    .phi_shift      (phi_shift),
    .theta_write    (theta_write),
    .phi_write      (phi_write),
    .write_value    (cfg_data_pin[11:0]),
    .theta_angle    (theta_angle),
    .phi_angle      (phi_angle),
    .negate         (negate)
  );

  // error and lock
  ptr_lock_detector u_lock_detector (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset_status),
    .stokes_valid   (pipe_valid[8]),
    .s1             (lane_s1[0]),
    .lock_threshold (lock_threshold),
    .error_level    (error_level),
    .lock           (lock_state)
  );

  // status outputs
  always_ff @(posedge clk) begin
    if (reset_status) begin
      lock <= 1'b0;
      hist_data <= '0;
    end else begin
      lock <= lock_state;
      hist_data <= {error_level, phi_angle[19:8], theta_angle[19:8]};
    end
  end

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
