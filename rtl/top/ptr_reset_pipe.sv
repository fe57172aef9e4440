module ptr_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] tile_rst_n,
  output logic       feeder_reset,
  output logic       buffer_reset,
  output logic       config_reset,
  output logic [1:0] history_reset,
  output logic       merge_reset,
  output logic       freeze_lock_reset,
  output logic [7:0] band_reset
);

  logic       capture_rst_n;
  logic       trunk_rst_n;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       north_rst_n;
  logic       south_rst_n;

  // capture at the south edge
  always_ff @(posedge clk) begin
    capture_rst_n <= rst_n;
  end

  // trunk
  always_ff @(posedge clk) begin
    trunk_rst_n <= capture_rst_n;
    tile_rst_n <= {8{capture_rst_n}};
  end

  // branches
  always_ff @(posedge clk) begin
    west_rst_n <= trunk_rst_n;
    east_rst_n <= trunk_rst_n;
    north_rst_n <= trunk_rst_n;
    south_rst_n <= trunk_rst_n;
  end

  // local resets, active high
  always_ff @(posedge clk) begin
    feeder_reset <= ~west_rst_n;
    buffer_reset <= ~west_rst_n;
    config_reset <= ~west_rst_n;
    history_reset[0] <= ~north_rst_n;
    history_reset[1] <= ~south_rst_n;
    merge_reset <= ~east_rst_n;
    freeze_lock_reset <= ~east_rst_n;
    band_reset[3:0] <= {4{~north_rst_n}};
    band_reset[7:4] <= {4{~south_rst_n}};
  end

endmodule
