`timescale 1ns / 1ps

module ptr_top_harness;

  localparam int MAX_EDGES = 65536;

  logic [535:0] stimulus [MAX_EDGES];
  logic [531:0] expected [MAX_EDGES];
  logic [31:0]  length [1];

  logic         clk;
  logic         rst_n;
  logic [511:0] in_data;
  logic [7:0]   in_valid;
  logic [1:0]   in_type;
  logic [511:0] out_data;
  logic [7:0]   out_valid;
  logic [1:0]   out_type;
  logic [7:0]   cr_freeze;
  logic [7:0]   cr_lock;
  logic [36:0]  scan_out;

  string case_name;
  int    edges;
  int    compare_from;
  int    errors;

  ptr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_type   (in_type),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_type  (out_type),
    .cr_freeze (cr_freeze),
    .cr_lock   (cr_lock),
    .scan_en   (1'b0),
    .scan_in   (37'h0),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  task automatic check(input int edge_index);
    logic [1:0]   want_type;
    logic [7:0]   want_valid;
    logic [7:0]   want_lock;
    logic [511:0] want_data;
    logic         bad;

    {want_type, want_valid, want_lock, want_data} = expected[edge_index][529:0];
    bad = (out_type !== want_type) || (out_valid !== want_valid) || (cr_lock !== want_lock);
    for (int k = 0; k < 8; k++) begin
      if ((want_type != 2'd0 || want_valid[k]) && out_data[64*k +: 64] !== want_data[64*k +: 64]) begin
        bad = 1'b1;
      end
    end
    if (bad) begin
      errors++;
      if (errors <= 10) begin
        $display("edge %0d: type %0d/%0d valid %02h/%02h lock %02h/%02h (got/expected)",
                 edge_index, out_type, want_type, out_valid, want_valid, cr_lock, want_lock);
        for (int k = 0; k < 8; k++) begin
          if (out_data[64*k +: 64] !== want_data[64*k +: 64] && (want_type != 2'd0 || want_valid[k])) begin
            $display("  slot %0d: %016h/%016h", k, out_data[64*k +: 64], want_data[64*k +: 64]);
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("compare_from=%d", compare_from)) begin
      compare_from = 4;
    end
    $readmemh({case_name, ".len"}, length);
    $readmemh({case_name, ".stim"}, stimulus);
    $readmemh({case_name, ".exp"}, expected);
    edges = int'(length[0]);
    if (edges <= compare_from || edges > MAX_EDGES) begin
      $fatal(1, "bad case length %0d", edges);
    end

    errors = 0;
    for (int i = 0; i < edges; i++) begin
      rst_n = stimulus[i][532];
      in_type = stimulus[i][529:528];
      in_valid = stimulus[i][527:520];
      cr_freeze = stimulus[i][519:512];
      in_data = stimulus[i][511:0];
      @(posedge clk);
      @(negedge clk);
      if (i >= compare_from) begin
        check(i);
      end
    end

    if (errors == 0) begin
      $display("COMPARE PASS %0d edges", edges);
    end else begin
      $display("COMPARE FAIL %0d of %0d edges differ", errors, edges);
      $fatal(1, "model and RTL differ");
    end
    $finish;
  end

endmodule
