// A flop behind two buffers, with six clock buffers ahead of it
module blk (
  input  clk,
  input  d,
  output q
);
  wire d1, d2, c1, c2, c3, c4, c5, c6, qn;

  BUFx2_ASAP7_75t_L data1 (.A(d), .Y(d1));
  BUFx2_ASAP7_75t_L data2 (.A(d1), .Y(d2));

  BUFx4_ASAP7_75t_L clock1 (.A(clk), .Y(c1));
  BUFx4_ASAP7_75t_L clock2 (.A(c1), .Y(c2));
  BUFx4_ASAP7_75t_L clock3 (.A(c2), .Y(c3));
  BUFx4_ASAP7_75t_L clock4 (.A(c3), .Y(c4));
  BUFx4_ASAP7_75t_L clock5 (.A(c4), .Y(c5));
  BUFx4_ASAP7_75t_L clock6 (.A(c5), .Y(c6));

  DFFHQNx1_ASAP7_75t_L flop (.CLK(c6), .D(d2), .QN(qn));
  INVx2_ASAP7_75t_L out (.A(qn), .Y(q));
endmodule
