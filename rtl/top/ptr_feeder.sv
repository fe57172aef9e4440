module ptr_feeder (
  input  logic            clk,
  input  logic            reset,
  input  logic [511:0]    in_data,
  input  logic [7:0]      in_valid,
  input  logic [1:0]      in_type,
  input  logic [7:0]      dropping,
  input  logic [7:0][7:0] write_pointers,
  input  logic            queue_full,
  output logic [511:0]    word_data,
  output logic [7:0]      write_request,
  output logic [7:0]      enable,
  output logic [7:0]      aligned,
  output logic            align_lost,
  output logic            resync,
  output logic            top_write,
  output logic            tile_write,
  output logic [7:0]      tile_tag,
  output logic            response_valid,
  output logic            response_history,
  output logic            response_refused,
  output logic            response_config
);

  localparam logic [1:0] SAMPLE  = 2'd0;
  localparam logic [1:0] CONFIG  = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] MARKER  = 2'd3;

  logic [7:0] word_valid;
  logic [1:0] word_type;
  logic       sample_word;
  logic       marker_word;
  logic       config_word;
  logic       request_word;
  logic [3:0] target;
  logic       tile_target;
  logic       tile_address_fits;
  logic       request_refused;
  logic       config_refused;
  logic       request_accepted;
  logic       last_request_accepted;

  // input registers at the west edge
  always_ff @(posedge clk) begin
    word_data <= in_data;
    word_valid <= in_valid;
    word_type <= in_type;
  end

  assign sample_word = word_type == SAMPLE;
  assign marker_word = word_type == MARKER;
  assign config_word = word_type == CONFIG;
  assign request_word = word_type == REQUEST;

  // buffer writes
  assign write_request = {8{sample_word}} & word_valid & enable & aligned;

  // subcarrier enables and marker alignment
  assign target = word_data[43:40];
  assign tile_target = ~target[3];
  assign top_write = config_word & (target == 4'd8);
  assign resync = top_write & (word_data[39:32] == 8'h00) & word_data[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 8'hff;
    end else if (resync) begin
      enable <= word_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || resync) begin
      aligned <= 8'h00;
    end else if (marker_word) begin
      aligned <= aligned | (word_valid & enable);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || resync) begin
      align_lost <= 1'b0;
    end else if (|dropping) begin
      align_lost <= 1'b1;
    end
  end

  // tile writes go to the pending queue, tagged with the buffer's write pointer
  // the tile bus has four address bits, so a write to a higher address is dropped
  assign tile_address_fits = word_data[39:36] == 4'h0;
  assign config_refused = config_word & tile_target & tile_address_fits & queue_full;
  assign tile_write = config_word & tile_target & tile_address_fits & ~queue_full;
  assign tile_tag = write_pointers[target[2:0]];

  // a request right after an accepted one is refused
  assign request_refused = request_word & last_request_accepted;
  assign request_accepted = request_word & ~last_request_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_request_accepted <= 1'b0;
    end else begin
      last_request_accepted <= request_accepted;
    end
  end

  // response descriptor
  assign response_valid = request_word | config_refused;
  assign response_history = request_accepted & ~word_data[9];
  assign response_refused = request_refused | config_refused;
  assign response_config = config_refused;

endmodule
