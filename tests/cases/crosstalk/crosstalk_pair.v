// Two pairs of long wires between buffers at the ends of a 300 um row. The near pair (a, b)
// runs on neighbouring tracks of one layer, the far pair (c, d) 20 um apart.
module crosstalk_pair (
  input  a,
  input  b,
  input  c,
  input  d,
  output qa,
  output qb,
  output qc,
  output qd
);
  wire near_a_in, near_b_in, far_c_in, far_d_in;
  wire near_a, near_b, far_c, far_d;

  BUFx2_ASAP7_75t_R in_a (.A(a), .Y(near_a_in));
  BUFx2_ASAP7_75t_R in_b (.A(b), .Y(near_b_in));
  BUFx2_ASAP7_75t_R in_c (.A(c), .Y(far_c_in));
  BUFx2_ASAP7_75t_R in_d (.A(d), .Y(far_d_in));

  BUFx2_ASAP7_75t_R drive_a (.A(near_a_in), .Y(near_a));
  BUFx2_ASAP7_75t_R drive_b (.A(near_b_in), .Y(near_b));
  BUFx2_ASAP7_75t_R drive_c (.A(far_c_in), .Y(far_c));
  BUFx2_ASAP7_75t_R drive_d (.A(far_d_in), .Y(far_d));

  BUFx2_ASAP7_75t_R receive_a (.A(near_a), .Y(qa));
  BUFx2_ASAP7_75t_R receive_b (.A(near_b), .Y(qb));
  BUFx2_ASAP7_75t_R receive_c (.A(far_c), .Y(qc));
  BUFx2_ASAP7_75t_R receive_d (.A(far_d), .Y(qd));
endmodule
