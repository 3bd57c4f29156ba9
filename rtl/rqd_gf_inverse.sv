// GF(256) inverse, polynomial 0x11D, with 0 mapped to 0
module rqd_gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // The powers of x run through every nonzero element, so the inverse of x^i
  // is x^(255-i). The table is one flat vector, byte v holding inverse(v).
  function automatic logic [2047:0] build_table();
    logic [2047:0] entries;
    logic [7:0] power;
    logic [7:0] inverse_power;
    entries = '0;
    power = 8'h01;
    inverse_power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      entries[8*power +: 8] = inverse_power;
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
      inverse_power = {1'b0, inverse_power[7:1]} ^ (inverse_power[0] ? 8'h8E : 8'h00);
    end
    return entries;
  endfunction

  localparam logic [2047:0] INVERSE_TABLE = build_table();

  assign inverse = INVERSE_TABLE[8*value +: 8];

endmodule
