`timescale 1ns / 1ps

module ptr_tile_harness #(
  parameter int GRAD_LANES = 1
);

  localparam int MAX_EDGES = 262144;

  logic [103:0] stimulus [MAX_EDGES];
  logic [99:0]  expected [MAX_EDGES];

  logic        clk;
  logic        rst_n;
  logic [63:0] in_data;
  logic        in_valid;
  logic [63:0] out_data;
  logic        out_valid;
  logic        cfg_we;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_word;
  logic [12:0] cfg_data;

  assign cfg_data = cfg_word[12:0];
  logic        freeze;
  logic        lock;
  logic [31:0] hist_data;
  logic [3:0]  scan_out;

  string stim_file;
  string exp_file;
  int    edges;
  int    compare_from;
  int    errors;
  int    valid_outputs;

  ptr_tile #(
    .GRAD_LANES (GRAD_LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .freeze    (freeze),
    .lock      (lock),
    .hist_data (hist_data),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out)
  );

  task automatic check(input int edge_index);
    logic [99:0] want;
    logic        mismatch;

    want = expected[edge_index];
    mismatch = (out_valid !== want[97]) || (lock !== want[96]) || (hist_data !== want[95:64]);
    if (want[97] && out_data !== want[63:0]) begin
      mismatch = 1'b1;
    end
    if (scan_out !== 4'h0) begin
      mismatch = 1'b1;
    end
    if (want[97]) begin
      valid_outputs++;
    end
    if (mismatch) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH edge %0d: out_valid %b/%b lock %b/%b hist %h/%h out_data %h/%h",
                 edge_index, out_valid, want[97], lock, want[96], hist_data, want[95:64],
                 out_data, want[63:0]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("exp=%s", exp_file) ||
        !$value$plusargs("edges=%d", edges) || !$value$plusargs("from=%d", compare_from)) begin
      $fatal(1, "usage: +stim=FILE +exp=FILE +edges=N +from=N");
    end
    if (edges < 1 || edges > MAX_EDGES) begin
      $fatal(1, "edge count %0d out of range", edges);
    end
    $readmemh(stim_file, stimulus, 0, edges - 1);
    $readmemh(exp_file, expected, 0, edges - 1);

    errors = 0;
    valid_outputs = 0;
    clk = 1'b0;
    for (int i = 0; i < edges; i++) begin
      {rst_n, in_valid, cfg_we, freeze, cfg_addr, cfg_word, in_data} = stimulus[i];
      #5;
      clk = 1'b1;
      #1;
      if (i >= compare_from) begin
        check(i);
      end
      #4;
      clk = 1'b0;
    end

    $display("edges %0d, valid outputs %0d, mismatches %0d", edges, valid_outputs, errors);
    if (errors != 0) begin
      $fatal(1, "TILE COMPARE FAIL");
    end
    $display("TILE COMPARE PASS");
    $finish;
  end

endmodule
