module ptr_lock_detector (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               stokes_valid,
  input  logic signed [16:0] s1,
  input  logic [7:0]         lock_threshold,
  output logic [7:0]         error_level,
  output logic               lock
);

  localparam logic [11:0] ERROR_RESET = 12'd4080;

  logic        filter_clk;
  logic [16:0] magnitude;
  logic [7:0]  sample_error;
  logic [11:0] error_filter;

  // error magnitude
  assign magnitude = s1[16] ? -s1 : s1;
  assign sample_error = (magnitude[16:15] != 2'b00) ? 8'd255 : magnitude[14:7];

  // leaky average over 16 samples
  ptr_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (stokes_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (reset) begin
      error_filter <= ERROR_RESET;
    end else begin
      error_filter <= error_filter - {4'h0, error_filter[11:4]} + {4'h0, sample_error};
    end
  end

  assign error_level = error_filter[11:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      lock <= 1'b0;
    end else begin
      lock <= (error_level <= lock_threshold);
    end
  end

endmodule
