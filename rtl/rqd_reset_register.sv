// Synchronous reset register of one strip
module rqd_reset_register (
  input  logic clk,
  input  logic synced_rst_n,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst <= !synced_rst_n;
  end

endmodule
