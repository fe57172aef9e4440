module ptr_cfg_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        resync,
  input  logic [42:0] word_data,
  input  logic        top_write,
  input  logic        tile_write,
  input  logic [7:0]  tile_tag,
  input  logic [7:0]  read_pointer,
  input  logic        read,
  input  logic [7:0]  enable,
  output logic [6:0]  threshold,
  output logic        log_strobe,
  output logic [7:0]  log_row,
  output logic [3:0]  queue_count,
  output logic        queue_full,
  output logic        tag_pause,
  output logic [7:0]  cfg_we,
  output logic [3:0]  cfg_address,
  output logic [12:0] cfg_data
);

  logic [7:0]  top_address;
  logic [8:0]  top_data;
  logic        top_clk;
  logic        history_write;
  logic [7:0]  written_last;
  logic [7:0]  log_last;
  logic        log_enable;
  logic [7:0]  log_count;

  logic [7:0][2:0]  entry_tile;
  logic [7:0][3:0]  entry_address;
  logic [7:0][12:0] entry_data;
  logic [7:0][7:0]  entry_tag;
  logic [7:0]       entry_enabled;
  logic [7:0]       entry_due;
  logic [7:0]       entry_due_on_read;
  logic [7:0]       next_pointer;
  logic [7:0]       resync_mask;
  logic             new_due;
  logic             new_due_on_read;
  logic [7:0]       entry_valid;
  logic [7:0]       eligible;
  logic [7:0]       oldest;
  logic [7:0]       shift_down;
  logic             issue;
  logic [2:0]       insert_index;
  logic             queue_clk;
  logic [2:0]       issue_tile;
  logic [3:0]       issue_address;
  logic [12:0]      issue_data;
  logic [7:0]       issued_we;
  logic [3:0]       issued_address;
  logic [12:0]      issued_data;
  logic             issued_clk;
  logic             cfg_clk;

  assign top_address = word_data[39:32];
  assign top_data = word_data[8:0];
  assign resync_mask = word_data[7:0];

  // top registers
  ptr_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_write | reset),
    .test_enable (test_enable),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (reset) begin
      threshold <= 7'd64;
    end else if (top_address == 8'h01) begin
      threshold <= top_data[6:0];
    end
  end

  // decimation is kept as its last count, max(2, D) - 1
  assign history_write = top_write & (top_address == 8'h02);
  assign written_last = (top_data[7:1] == 7'd0) ? 8'd1 : top_data[7:0] - 8'd1;

  always_ff @(posedge top_clk) begin
    if (reset) begin
      log_last <= 8'd15;
      log_enable <= 1'b1;
    end else if (top_address == 8'h02) begin
      log_last <= written_last;
      log_enable <= top_data[8];
    end
  end

  // history decimation, counting down to the strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      log_count <= 8'd15;
    end else if (history_write) begin
      log_count <= written_last;
    end else if (log_strobe) begin
      log_count <= log_last;
    end else if (log_enable) begin
      log_count <= log_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || history_write) begin
      log_row <= 8'd0;
    end else if (log_strobe) begin
      log_row <= log_row + 8'd1;
    end
  end

  // the strobe is registered one edge early, so that the history units at
  // the far end of the bands take it straight from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      log_strobe <= 1'b0;
    end else begin
      log_strobe <= ~history_write & log_enable & (log_count == 8'd1);
    end
  end

  // pending queue, oldest entry at index 0
  for (genvar i = 0; i < 8; i++) begin : g_eligible
    assign entry_valid[i] = queue_count > 4'(i);
    assign eligible[i] = entry_valid[i] & (~entry_enabled[i] | entry_due[i]);
  end

  assign next_pointer = read_pointer + 8'd1;
  assign new_due = tile_tag == read_pointer;
  assign new_due_on_read = tile_tag == next_pointer;

  assign oldest = eligible & ~(eligible - 8'd1);
  assign shift_down = ~(oldest - 8'd1);
  assign issue = |eligible;
  assign tag_pause = |(eligible & (eligible - 8'd1));
  assign queue_full = queue_count[3];
  assign insert_index = queue_count[2:0] - {2'b00, issue};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + {3'b000, tile_write} - {3'b000, issue};
    end
  end

  ptr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (tile_write | issue | resync),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [2:0]  above_tile;
    logic [3:0]  above_address;
    logic [12:0] above_data;
    logic [7:0]  above_tag;
    logic        above_enabled;
    logic        above_due;
    logic        above_due_on_read;

    if (i < 7) begin : g_above
      assign above_tile = entry_tile[i + 1];
      assign above_address = entry_address[i + 1];
      assign above_data = entry_data[i + 1];
      assign above_tag = entry_tag[i + 1];
      assign above_enabled = entry_enabled[i + 1];
      assign above_due = entry_due[i + 1];
      assign above_due_on_read = entry_due_on_read[i + 1];
    end else begin : g_top
      assign above_tile = entry_tile[i];
      assign above_address = entry_address[i];
      assign above_data = entry_data[i];
      assign above_tag = entry_tag[i];
      assign above_enabled = entry_enabled[i];
      assign above_due = entry_due[i];
      assign above_due_on_read = entry_due_on_read[i];
    end

    always_ff @(posedge queue_clk) begin
      if (tile_write && insert_index == 3'(i)) begin
        entry_tile[i] <= word_data[42:40];
        entry_address[i] <= word_data[35:32];
        entry_data[i] <= word_data[12:0];
      end else if (shift_down[i]) begin
        entry_tile[i] <= above_tile;
        entry_address[i] <= above_address;
        entry_data[i] <= above_data;
      end
    end

    always_ff @(posedge queue_clk) begin
      if (resync) begin
        entry_tag[i] <= 8'd0;
      end else if (tile_write && insert_index == 3'(i)) begin
        entry_tag[i] <= tile_tag;
      end else if (shift_down[i]) begin
        entry_tag[i] <= above_tag;
      end
    end

    // tag and read pointer are compared a cycle ahead, to keep the
    // comparison off the read decision
    assign entry_due_on_read[i] = entry_tag[i] == next_pointer;

    always_ff @(posedge clk) begin
      if (resync) begin
        entry_due[i] <= 1'b1;
      end else if (tile_write && insert_index == 3'(i)) begin
        entry_due[i] <= read ? new_due_on_read : new_due;
      end else if (shift_down[i]) begin
        entry_due[i] <= read ? above_due_on_read : above_due;
      end else begin
        entry_due[i] <= read ? entry_due_on_read[i] : entry_due[i];
      end
    end

    // enable of the entry's subcarrier
    always_ff @(posedge queue_clk) begin
      if (resync) begin
        entry_enabled[i] <= resync_mask[shift_down[i] ? above_tile : entry_tile[i]];
      end else if (tile_write && insert_index == 3'(i)) begin
        entry_enabled[i] <= enable[word_data[42:40]];
      end else if (shift_down[i]) begin
        entry_enabled[i] <= above_enabled;
      end
    end
  end

  // issue of the oldest eligible entry
  always_comb begin
    issue_tile = 3'd0;
    issue_address = 4'd0;
    issue_data = 13'd0;
    for (int i = 0; i < 8; i++) begin
      issue_tile = issue_tile | ({3{oldest[i]}} & entry_tile[i]);
      issue_address = issue_address | ({4{oldest[i]}} & entry_address[i]);
      issue_data = issue_data | ({13{oldest[i]}} & entry_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_we <= 8'h00;
    end else begin
      issued_we <= {8{issue}} & (8'h01 << issue_tile);
    end
  end

  ptr_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_address <= issue_address;
    issued_data <= issue_data;
  end

  // second stage, so the write meets its slot at the tile pins
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_we <= 8'h00;
    end else begin
      cfg_we <= issued_we;
    end
  end

  ptr_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (|issued_we),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_address <= issued_address;
    cfg_data <= issued_data;
  end

endmodule
