// Output formatter: turns drain rows and missing slots into frame writes
module rqd_formatter
  import rqd_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_t chain_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic row_unresolved,

  output logic header_write,
  output logic data_write,
  output logic trailer_write,
  output logic [COLUMN_W-1:0] column,
  output logic [63:0] data,
  output logic [1:0] status,
  output logic flush_end
);

  logic missing;
  logic frame_beat;

  assign missing = (chain_end.kind == KIND_SLOT);
  assign frame_beat = chain_end.valid && (missing || chain_end.kind == KIND_DRAIN);

  assign header_write = frame_beat && (chain_end.index == '0);
  assign data_write = frame_beat && !chain_end.coef;
  assign trailer_write = frame_beat && chain_end.last;

  assign column = chain_end.column;
  assign data = missing ? '0 : chain_end.data;
  assign flush_end = chain_end.flush_end;

  always_comb begin
    if (missing) begin
      status = STATUS_MISSING;
    end else if (row_unresolved) begin
      status = STATUS_UNRESOLVED;
    end else begin
      status = STATUS_SOLVED;
    end
  end

endmodule
