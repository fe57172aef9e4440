module ptr_step_round (
  input  logic signed [24:0] gradient,
  input  logic [4:0]         shift,
  output logic signed [19:0] step
);

  logic signed [24:0] half_shifted;
  logic [24:0]        low_mask;
  logic               sticky;
  logic               carry;
  logic signed [25:0] upper;
  logic signed [25:0] rounded;
  logic               fits;

  // round half away from zero by a variable power of two
  assign half_shifted = gradient >>> (shift - 5'd1);
  assign low_mask = ~({25{1'b1}} << (shift - 5'd1));
  assign sticky = |(gradient & low_mask);
  assign carry = half_shifted[0] & (sticky | ~gradient[24]);
  assign upper = {half_shifted[24], half_shifted[24], half_shifted[24:1]};
  assign rounded = (shift == 5'd0) ? {gradient[24], gradient} : upper + 26'(carry);

  // saturate
  assign fits = &rounded[25:19] | ~|rounded[25:19];
  assign step = fits ? rounded[19:0] : {rounded[25], {19{~rounded[25]}}};

endmodule
