// One chain beat register, with only the valid bit reset
module rqd_beat_register
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  beat_t d,
  output beat_t q
);

  always_ff @(posedge clk) begin
    if (rst) begin
      q.valid <= 1'b0;
    end else begin
      q.valid <= d.valid;
    end
  end

  always_ff @(posedge clk) begin
    q.kind <= d.kind;
    q.index <= d.index;
    q.coef <= d.coef;
    q.last <= d.last;
    q.column <= d.column;
    q.flag <= d.flag;
    q.flush_end <= d.flush_end;
    q.data <= d.data;
  end

endmodule
