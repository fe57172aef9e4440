module ptr_deskew_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        resync,
  input  logic        write_request,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  threshold,
  output logic [7:0]  write_pointer,
  output logic        empty,
  output logic        ready,
  output logic        overflow,
  output logic        dropping,
  output logic [63:0] read_data,
  output logic        read_valid
);

  logic [6:0]  level;
  logic [6:0]  read_address;
  logic        full;
  logic        write;
  logic        read_pending;
  logic        read_clk;
  logic [63:0] sram_data;

  // the level has a register of its own, to keep the pointer subtraction off
  // the read and write decisions
  assign empty = level == 7'd0;
  assign full = level == 7'd127;
  assign ready = level >= threshold;

  assign write = write_request & ~full & ~reset;
  assign dropping = write_request & full;

  always_ff @(posedge clk) begin
    if (reset || resync) begin
      level <= 7'd0;
    end else if (write && !read) begin
      level <= level + 7'd1;
    end else if (read && !write) begin
      level <= level - 7'd1;
    end
  end

  // write side
  always_ff @(posedge clk) begin
    if (reset || resync) begin
      write_pointer <= 8'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || resync) begin
      overflow <= 1'b0;
    end else if (dropping) begin
      overflow <= 1'b1;
    end
  end

  // read side, a local copy of the lockstep read pointer
  always_ff @(posedge clk) begin
    if (reset || resync) begin
      read_address <= 7'd0;
    end else if (read) begin
      read_address <= read_address + 7'd1;
    end
  end

  ptr_sram_1r1w_128x64 u_sram (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (sram_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read;
      read_valid <= read_pending;
    end
  end

  ptr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

endmodule
