module ptr_output_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         response_valid,
  input  logic         response_history,
  input  logic         response_refused,
  input  logic         response_config,
  input  logic [8:0]   response_address,
  input  logic [7:0]   overflow,
  input  logic         align_lost,
  input  logic         started,
  input  logic [7:0]   aligned,
  input  logic [7:0]   enable,
  input  logic [7:0]   lock,
  input  logic [3:0]   queue_count,
  input  logic [127:0] north_history,
  input  logic [127:0] south_history,
  input  logic [511:0] band_data,
  input  logic [7:0]   band_valid,
  output logic         response_pause,
  output logic [1:0]   history_read,
  output logic [7:0]   history_row,
  output logic [511:0] out_data,
  output logic [7:0]   out_valid,
  output logic [1:0]   out_type
);

  localparam logic [1:0] SAMPLE  = 2'd0;
  localparam logic [1:0] HISTORY = 2'd1;
  localparam logic [1:0] STATUS  = 2'd2;

  typedef struct packed {
    logic       history;
    logic       refused;
    logic       refused_config;
    logic       memory;
    logic [7:0] row;
  } response_t;

  logic [10:1]            stage_valid;
  response_t              first_word;
  response_t [10:2]       stage_word;
  logic                   first_clk;
  response_t              last_word;
  logic [43:0]            status;
  logic                   response_clk;
  logic [136:0]           response_data;
  logic                   response_ready;
  logic                   response_is_history;
  logic [511:0]           merged_data;

  // response pipeline, stage n holds the word of n edges before
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:1], response_valid};
    end
  end

  ptr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (response_valid),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= {response_history, response_refused, response_config, response_address};
  end

  always_ff @(posedge clk) begin
    stage_word[10:2] <= {stage_word[9:2], first_word};
  end

  // the response slot pauses the lockstep read three edges after its word
  assign response_pause = stage_valid[2];

  // history read
  assign history_read[0] = stage_valid[9] & stage_word[9].history & ~stage_word[9].memory;
  assign history_read[1] = stage_valid[9] & stage_word[9].history & stage_word[9].memory;
  assign history_row = stage_word[9].row;

  // response word, from the state after the history read
  assign last_word = stage_word[10];
  assign status = {queue_count, lock, enable, aligned, 4'b0000, last_word.refused_config, last_word.refused, started, align_lost, overflow};

  ptr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (stage_valid[10]),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (last_word.history) begin
      response_data <= {last_word.memory, last_word.row, last_word.memory ? south_history : north_history};
    end else begin
      response_data <= {93'd0, status};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= stage_valid[10];
    end
  end

  always_ff @(posedge response_clk) begin
    response_is_history <= last_word.history;
  end

  // output registers at the east edge
  assign merged_data = response_ready ? {375'd0, response_data} : band_data;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_data;

    ptr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (band_valid[k] | response_ready),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= merged_data[64*k +: 64];
    end

    assign out_data[64*k +: 64] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 8'h00;
      out_type <= SAMPLE;
    end else begin
      out_valid <= band_valid;
      if (!response_ready) begin
        out_type <= SAMPLE;
      end else if (response_is_history) begin
        out_type <= HISTORY;
      end else begin
        out_type <= STATUS;
      end
    end
  end

endmodule
