module ptr_history (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         log_strobe,
  input  logic [7:0]   log_row,
  input  logic [127:0] tile_history,
  input  logic         read_request,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic [127:0] hold_data;
  logic [7:0]   hold_row;
  logic         hold_valid;
  logic         hold_clk;
  logic         write;

  // holding register
  ptr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (log_strobe),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= tile_history;
    hold_row <= log_row;
  end

  // a log write that meets a read is held for one edge, which is safe because
  // strobes are at least two edges apart
  assign write = hold_valid & ~read_request & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (log_strobe) begin
      hold_valid <= 1'b1;
    end else if (write) begin
      hold_valid <= 1'b0;
    end
  end

  ptr_sram_sp_256x128 u_sram (
    .clk          (clk),
    .enable       (read_request | write),
    .write_enable (write),
    .address      (read_request ? read_row : hold_row),
    .write_data   (hold_data),
    .read_data    (read_data)
  );

endmodule
