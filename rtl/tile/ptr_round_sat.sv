module ptr_round_sat #(
  parameter int IN_WIDTH  = 20,
  parameter int SHIFT     = 9,
  parameter int OUT_WIDTH = 8
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  logic signed [IN_WIDTH-SHIFT:0] rounded;
  logic                           fits;

  // round half away from zero
  if (SHIFT == 0) begin : g_plain
    assign rounded = {value[IN_WIDTH-1], value};
  end else begin : g_round
    logic signed [IN_WIDTH-SHIFT:0] upper;
    logic                           sticky;
    logic                           carry;

    assign upper = {value[IN_WIDTH-1], value[IN_WIDTH-1:SHIFT]};
    if (SHIFT == 1) begin : g_no_sticky
      assign sticky = 1'b0;
    end else begin : g_sticky
      assign sticky = |value[SHIFT-2:0];
    end
    assign carry = value[SHIFT-1] & (sticky | ~value[IN_WIDTH-1]);
    assign rounded = upper + (IN_WIDTH-SHIFT+1)'(carry);
  end

  // saturate
  assign fits = &rounded[IN_WIDTH-SHIFT:OUT_WIDTH-1] | ~|rounded[IN_WIDTH-SHIFT:OUT_WIDTH-1];
  assign result = fits ? rounded[OUT_WIDTH-1:0] : {rounded[IN_WIDTH-SHIFT], {(OUT_WIDTH-1){~rounded[IN_WIDTH-SHIFT]}}};

endmodule
