// blk as one instance, for timing on its model
module wrap (
  input  clk,
  input  d,
  output q
);
  blk block (.clk(clk), .d(d), .q(q));
endmodule
