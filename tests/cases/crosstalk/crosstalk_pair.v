// Four pairs of long wires between buffers at the ends of a 300 um row: the near pair (a, b)
// in rows 1.08 um apart, the far pair (c, d) 86 um apart, the middle pair (e, f) 16 um apart
// and the adjacent pair (g, h) side by side in one row.
module crosstalk_pair (
  input  a,
  input  b,
  input  c,
  input  d,
  input  e,
  input  f,
  input  g,
  input  h,
  output qa,
  output qb,
  output qc,
  output qd,
  output qe,
  output qf,
  output qg,
  output qh
);
  wire near_a_in, near_b_in, far_c_in, far_d_in, middle_e_in, middle_f_in, beside_g_in, beside_h_in;
  wire near_a, near_b, far_c, far_d, middle_e, middle_f, beside_g, beside_h;

  BUFx2_ASAP7_75t_R in_a (.A(a), .Y(near_a_in));
  BUFx2_ASAP7_75t_R in_b (.A(b), .Y(near_b_in));
  BUFx2_ASAP7_75t_R in_c (.A(c), .Y(far_c_in));
  BUFx2_ASAP7_75t_R in_d (.A(d), .Y(far_d_in));
  BUFx2_ASAP7_75t_R in_e (.A(e), .Y(middle_e_in));
  BUFx2_ASAP7_75t_R in_f (.A(f), .Y(middle_f_in));
  BUFx2_ASAP7_75t_R in_g (.A(g), .Y(beside_g_in));
  BUFx2_ASAP7_75t_R in_h (.A(h), .Y(beside_h_in));

  BUFx2_ASAP7_75t_R drive_a (.A(near_a_in), .Y(near_a));
  BUFx2_ASAP7_75t_R drive_b (.A(near_b_in), .Y(near_b));
  BUFx2_ASAP7_75t_R drive_c (.A(far_c_in), .Y(far_c));
  BUFx2_ASAP7_75t_R drive_d (.A(far_d_in), .Y(far_d));
  BUFx2_ASAP7_75t_R drive_e (.A(middle_e_in), .Y(middle_e));
  BUFx2_ASAP7_75t_R drive_f (.A(middle_f_in), .Y(middle_f));
  BUFx2_ASAP7_75t_R drive_g (.A(beside_g_in), .Y(beside_g));
  BUFx2_ASAP7_75t_R drive_h (.A(beside_h_in), .Y(beside_h));

  BUFx2_ASAP7_75t_R receive_a (.A(near_a), .Y(qa));
  BUFx2_ASAP7_75t_R receive_b (.A(near_b), .Y(qb));
  BUFx2_ASAP7_75t_R receive_c (.A(far_c), .Y(qc));
  BUFx2_ASAP7_75t_R receive_d (.A(far_d), .Y(qd));
  BUFx2_ASAP7_75t_R receive_e (.A(middle_e), .Y(qe));
  BUFx2_ASAP7_75t_R receive_f (.A(middle_f), .Y(qf));
  BUFx2_ASAP7_75t_R receive_g (.A(beside_g), .Y(qg));
  BUFx2_ASAP7_75t_R receive_h (.A(beside_h), .Y(qh));
endmodule
