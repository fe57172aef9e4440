module ptr_freeze_lock (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] cr_freeze,
  input  logic [7:0] band_lock,
  output logic [7:0] freeze,
  output logic [7:0] cr_lock
);

  // capture and output registers at the east edge
  always_ff @(posedge clk) begin
    freeze <= cr_freeze;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cr_lock <= 8'h00;
    end else begin
      cr_lock <= band_lock;
    end
  end

endmodule
