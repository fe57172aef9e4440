module ptr_tile_config (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [3:0]  address,
  input  logic [12:0] data,
  output logic [4:0]  theta_shift,
  output logic [4:0]  phi_shift,
  output logic [7:0]  lock_threshold,
  output logic        adapt_enable,
  output logic        theta_write,
  output logic        phi_write
);

  localparam logic [3:0] ADDRESS_STEP    = 4'h0;
  localparam logic [3:0] ADDRESS_LOCK    = 4'h1;
  localparam logic [3:0] ADDRESS_THETA   = 4'h2;
  localparam logic [3:0] ADDRESS_PHI     = 4'h3;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h4;

  logic register_clk;

  ptr_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (reset) begin
      theta_shift <= 5'd10;
      phi_shift <= 5'd10;
      lock_threshold <= 8'd32;
      adapt_enable <= 1'b1;
    end else if (address == ADDRESS_STEP) begin
      theta_shift <= data[4:0];
      phi_shift <= data[12:8];
    end else if (address == ADDRESS_LOCK) begin
      lock_threshold <= data[7:0];
    end else if (address == ADDRESS_CONTROL) begin
      adapt_enable <= data[0];
    end
  end

  // angle writes go straight to the angle registers
  assign theta_write = write_enable & (address == ADDRESS_THETA);
  assign phi_write = write_enable & (address == ADDRESS_PHI);

endmodule
