module ptr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_valid,
  input  logic [1:0]   in_type,
  output logic [511:0] out_data,
  output logic [7:0]   out_valid,
  output logic [1:0]   out_type,
  input  logic [7:0]   cr_freeze,
  output logic [7:0]   cr_lock,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out
);

  logic [7:0]       tile_rst_n;
  logic             feeder_reset;
  logic             buffer_reset;
  logic             config_reset;
  logic [1:0]       history_reset;
  logic             merge_reset;
  logic             freeze_lock_reset;
  logic [7:0]       band_reset;

  logic [511:0]     word_data;
  logic [7:0]       write_request;
  logic [7:0]       enable;
  logic [7:0]       aligned;
  logic             align_lost;
  logic             resync;
  logic             top_write;
  logic             tile_write;
  logic [7:0]       tile_tag;
  logic             response_valid;
  logic             response_history;
  logic             response_refused;
  logic             response_config;

  logic [7:0][7:0]  write_pointers;
  logic [7:0]       empty;
  logic [7:0]       ready;
  logic [7:0]       overflow;
  logic [7:0]       dropping;
  logic [511:0]     read_data;
  logic [7:0]       read_valid;
  logic [7:0]       read_pointer;
  logic             read_now;
  logic [7:0]       read;
  logic             started;

  logic [6:0]       threshold;
  logic             log_strobe;
  logic [7:0]       log_row;
  logic [3:0]       queue_count;
  logic             queue_full;
  logic             tag_pause;
  logic [7:0]       cfg_we;
  logic [3:0]       cfg_address;
  logic [12:0]      cfg_data;

  logic             response_pause;
  logic [1:0]       history_read;
  logic [7:0]       history_row;
  logic [255:0]     band_history;
  logic [127:0]     north_history;
  logic [127:0]     south_history;
  logic [127:0]     north_read_data;
  logic [127:0]     south_read_data;
  logic [511:0]     band_out_data;
  logic [7:0]       band_out_valid;
  logic [7:0]       freeze;
  logic [7:0]       band_lock;
  logic [7:0][63:0] tile_in_data;
  logic [7:0]       tile_in_valid;
  logic [7:0]       tile_cfg_we;
  logic [7:0][3:0]  tile_cfg_address;
  logic [7:0][12:0] tile_cfg_data;
  logic [7:0]       tile_freeze;
  logic [7:0][63:0] tile_out_data;
  logic [7:0]       tile_out_valid;
  logic [7:0]       tile_lock;
  logic [7:0][31:0] tile_history;

  ptr_reset_pipe u_reset_pipe (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_rst_n        (tile_rst_n),
    .feeder_reset      (feeder_reset),
    .buffer_reset      (buffer_reset),
    .config_reset      (config_reset),
    .history_reset     (history_reset),
    .merge_reset       (merge_reset),
    .freeze_lock_reset (freeze_lock_reset),
    .band_reset        (band_reset)
  );

  // west region
  ptr_feeder u_feeder (
    .clk              (clk),
    .reset            (feeder_reset),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_type          (in_type),
    .dropping         (dropping),
    .write_pointers   (write_pointers),
    .queue_full       (queue_full),
    .word_data        (word_data),
    .write_request    (write_request),
    .enable           (enable),
    .aligned          (aligned),
    .align_lost       (align_lost),
    .resync           (resync),
    .top_write        (top_write),
    .tile_write       (tile_write),
    .tile_tag         (tile_tag),
    .response_valid   (response_valid),
    .response_history (response_history),
    .response_refused (response_refused),
    .response_config  (response_config)
  );

  for (genvar k = 0; k < 8; k++) begin : g_buffer
    ptr_deskew_fifo u_buffer (
      .clk           (clk),
      .reset         (buffer_reset),
      .test_enable   (scan_en),
      .resync        (resync),
      .write_request (write_request[k]),
      .write_data    (word_data[64*k +: 64]),
      .read          (read[k]),
      .threshold     (threshold),
      .write_pointer (write_pointers[k]),
      .empty         (empty[k]),
      .ready         (ready[k]),
      .overflow      (overflow[k]),
      .dropping      (dropping[k]),
      .read_data     (read_data[64*k +: 64]),
      .read_valid    (read_valid[k])
    );
  end

  ptr_read_control u_read_control (
    .clk            (clk),
    .reset          (buffer_reset),
    .resync         (resync),
    .enable         (enable),
    .aligned        (aligned),
    .empty          (empty),
    .ready          (ready),
    .response_pause (response_pause),
    .tag_pause      (tag_pause),
    .read_pointer   (read_pointer),
    .read_now       (read_now),
    .read           (read),
    .started        (started)
  );

  ptr_cfg_decoder u_cfg_decoder (
    .clk          (clk),
    .reset        (config_reset),
    .test_enable  (scan_en),
    .resync       (resync),
    .word_data    (word_data[42:0]),
    .top_write    (top_write),
    .tile_write   (tile_write),
    .tile_tag     (tile_tag),
    .read_pointer (read_pointer),
    .read         (read_now),
    .enable       (enable),
    .threshold    (threshold),
    .log_strobe   (log_strobe),
    .log_row      (log_row),
    .queue_count  (queue_count),
    .queue_full   (queue_full),
    .tag_pause    (tag_pause),
    .cfg_we       (cfg_we),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data)
  );

  // band registers beside each tile
  for (genvar k = 0; k < 8; k++) begin : g_band
    logic        reset;
    logic        in_clk;
    logic [63:0] in_band_data;
    logic        in_band_valid;
    logic        cfg_clk;
    logic        cfg_band_we;
    logic [3:0]  cfg_band_address;
    logic [12:0] cfg_band_data;
    logic        freeze_band;
    logic        out_clk;
    logic [63:0] out_band_data;

    assign reset = band_reset[k];

    ptr_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (read_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_band_data <= read_data[64*k +: 64];
    end

    ptr_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (cfg_we[k]),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      cfg_band_address <= cfg_address;
      cfg_band_data <= cfg_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        in_band_valid <= 1'b0;
        cfg_band_we <= 1'b0;
        band_out_valid[k] <= 1'b0;
      end else begin
        in_band_valid <= read_valid[k];
        cfg_band_we <= cfg_we[k];
        band_out_valid[k] <= tile_out_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      freeze_band <= freeze[k];
      band_lock[k] <= tile_lock[k];
      band_history[32*k +: 32] <= tile_history[k];
    end

    ptr_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (tile_out_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_band_data <= tile_out_data[k];
    end

    assign band_out_data[64*k +: 64] = out_band_data;

    assign tile_in_data[k] = in_band_data;
    assign tile_in_valid[k] = in_band_valid;
    assign tile_cfg_we[k] = cfg_band_we;
    assign tile_cfg_address[k] = cfg_band_address;
    assign tile_cfg_data[k] = cfg_band_data;
    assign tile_freeze[k] = freeze_band;

  end

  // tiles
  ptr_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .in_data   (tile_in_data[0]),
    .in_valid  (tile_in_valid[0]),
    .out_data  (tile_out_data[0]),
    .out_valid (tile_out_valid[0]),
    .cfg_we    (tile_cfg_we[0]),
    .cfg_addr  (tile_cfg_address[0]),
    .cfg_data  (tile_cfg_data[0]),
    .freeze    (tile_freeze[0]),
    .lock      (tile_lock[0]),
    .hist_data (tile_history[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  ptr_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .in_data   (tile_in_data[1]),
    .in_valid  (tile_in_valid[1]),
    .out_data  (tile_out_data[1]),
    .out_valid (tile_out_valid[1]),
    .cfg_we    (tile_cfg_we[1]),
    .cfg_addr  (tile_cfg_address[1]),
    .cfg_data  (tile_cfg_data[1]),
    .freeze    (tile_freeze[1]),
    .lock      (tile_lock[1]),
    .hist_data (tile_history[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  ptr_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .in_data   (tile_in_data[2]),
    .in_valid  (tile_in_valid[2]),
    .out_data  (tile_out_data[2]),
    .out_valid (tile_out_valid[2]),
    .cfg_we    (tile_cfg_we[2]),
    .cfg_addr  (tile_cfg_address[2]),
    .cfg_data  (tile_cfg_data[2]),
    .freeze    (tile_freeze[2]),
    .lock      (tile_lock[2]),
    .hist_data (tile_history[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  ptr_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .in_data   (tile_in_data[3]),
    .in_valid  (tile_in_valid[3]),
    .out_data  (tile_out_data[3]),
    .out_valid (tile_out_valid[3]),
    .cfg_we    (tile_cfg_we[3]),
    .cfg_addr  (tile_cfg_address[3]),
    .cfg_data  (tile_cfg_data[3]),
    .freeze    (tile_freeze[3]),
    .lock      (tile_lock[3]),
    .hist_data (tile_history[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  ptr_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .in_data   (tile_in_data[4]),
    .in_valid  (tile_in_valid[4]),
    .out_data  (tile_out_data[4]),
    .out_valid (tile_out_valid[4]),
    .cfg_we    (tile_cfg_we[4]),
    .cfg_addr  (tile_cfg_address[4]),
    .cfg_data  (tile_cfg_data[4]),
    .freeze    (tile_freeze[4]),
    .lock      (tile_lock[4]),
    .hist_data (tile_history[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  ptr_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .in_data   (tile_in_data[5]),
    .in_valid  (tile_in_valid[5]),
    .out_data  (tile_out_data[5]),
    .out_valid (tile_out_valid[5]),
    .cfg_we    (tile_cfg_we[5]),
    .cfg_addr  (tile_cfg_address[5]),
    .cfg_data  (tile_cfg_data[5]),
    .freeze    (tile_freeze[5]),
    .lock      (tile_lock[5]),
    .hist_data (tile_history[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  ptr_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .in_data   (tile_in_data[6]),
    .in_valid  (tile_in_valid[6]),
    .out_data  (tile_out_data[6]),
    .out_valid (tile_out_valid[6]),
    .cfg_we    (tile_cfg_we[6]),
    .cfg_addr  (tile_cfg_address[6]),
    .cfg_data  (tile_cfg_data[6]),
    .freeze    (tile_freeze[6]),
    .lock      (tile_lock[6]),
    .hist_data (tile_history[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  ptr_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .in_data   (tile_in_data[7]),
    .in_valid  (tile_in_valid[7]),
    .out_data  (tile_out_data[7]),
    .out_valid (tile_out_valid[7]),
    .cfg_we    (tile_cfg_we[7]),
    .cfg_addr  (tile_cfg_address[7]),
    .cfg_data  (tile_cfg_data[7]),
    .freeze    (tile_freeze[7]),
    .lock      (tile_lock[7]),
    .hist_data (tile_history[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // east region
  assign north_history = band_history[127:0];
  assign south_history = band_history[255:128];

  ptr_history u_history_north (
    .clk          (clk),
    .reset        (history_reset[0]),
    .test_enable  (scan_en),
    .log_strobe   (log_strobe),
    .log_row      (log_row),
    .tile_history (north_history),
    .read_request (history_read[0]),
    .read_row     (history_row),
    .read_data    (north_read_data)
  );

  ptr_history u_history_south (
    .clk          (clk),
    .reset        (history_reset[1]),
    .test_enable  (scan_en),
    .log_strobe   (log_strobe),
    .log_row      (log_row),
    .tile_history (south_history),
    .read_request (history_read[1]),
    .read_row     (history_row),
    .read_data    (south_read_data)
  );

  ptr_output_merge u_output_merge (
    .clk              (clk),
    .reset            (merge_reset),
    .test_enable      (scan_en),
    .response_valid   (response_valid),
    .response_history (response_history),
    .response_refused (response_refused),
    .response_config  (response_config),
    .response_address (word_data[8:0]),
    .overflow         (overflow),
    .align_lost       (align_lost),
    .started          (started),
    .aligned          (aligned),
    .enable           (enable),
    .lock             (cr_lock),
    .queue_count      (queue_count),
    .north_history    (north_read_data),
    .south_history    (south_read_data),
    .band_data        (band_out_data),
    .band_valid       (band_out_valid),
    .response_pause   (response_pause),
    .history_read     (history_read),
    .history_row      (history_row),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_type         (out_type)
  );

  ptr_freeze_lock u_freeze_lock (
    .clk       (clk),
    .reset     (freeze_lock_reset),
    .cr_freeze (cr_freeze),
    .band_lock (band_lock),
    .freeze    (freeze),
    .cr_lock   (cr_lock)
  );

  // the top's own chains are stitched in layout
  assign scan_out[36:32] = 5'h0;

endmodule
