// GF(256) multiplier, polynomial 0x11D
module rqd_gf_multiply (
  input  logic [7:0] scalar,
  input  logic [7:0] element,
  output logic [7:0] product
);

  logic [7:0] shifted [8];
  logic [7:0] partial [8];

  // The element side is reduced ahead of the AND array, so a late scalar only
  // sees one AND and three levels of XOR.
  assign shifted[0] = element;

  for (genvar i = 1; i < 8; i++) begin : g_shift
    assign shifted[i] = {shifted[i-1][6:0], 1'b0} ^ (shifted[i-1][7] ? 8'h1D : 8'h00);
  end

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[i] = shifted[i] & {8{scalar[i]}};
  end

  // balanced reduction
  assign product = ((partial[0] ^ partial[1]) ^ (partial[2] ^ partial[3]))
                 ^ ((partial[4] ^ partial[5]) ^ (partial[6] ^ partial[7]));

endmodule
