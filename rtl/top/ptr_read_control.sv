module ptr_read_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       resync,
  input  logic [7:0] enable,
  input  logic [7:0] aligned,
  input  logic [7:0] empty,
  input  logic [7:0] ready,
  input  logic       response_pause,
  input  logic       tag_pause,
  output logic [7:0] read_pointer,
  output logic       read_now,
  output logic [7:0] read,
  output logic       started
);

  logic all_ready;
  logic any_empty;

  // start threshold
  assign all_ready = (|enable) & (&(~enable | (aligned & ready)));

  always_ff @(posedge clk) begin
    if (reset || resync) begin
      started <= 1'b0;
    end else if (all_ready) begin
      started <= 1'b1;
    end
  end

  // lockstep read
  assign any_empty = |(enable & empty);
  assign read_now = started & ~any_empty & ~response_pause & ~tag_pause & ~reset;
  assign read = {8{read_now}} & enable;

  always_ff @(posedge clk) begin
    if (reset || resync) begin
      read_pointer <= 8'd0;
    end else if (read_now) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

endmodule
