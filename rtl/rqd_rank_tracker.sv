// Rank tracker at the end of the chain. It counts absorbed, redundant, missing
// and unresolved rows from the beats that leave the last stage, and on the
// last beat of a flush it hands a copy of the block status to the output
// buffer, so a start token right behind the flush cannot clear it first.
module rqd_rank_tracker
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_t chain_end,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0] sub_block,
  output logic row_unresolved,
  output logic status_write,
  output logic [63:0] status_beat
);

  localparam int TALLY_W = LENGTH_W;

  logic [TALLY_W-1:0] rank;
  logic [15:0] redundant;
  logic [TALLY_W-1:0] missing;
  logic [TALLY_W-1:0] unresolved;
  logic [LENGTH_W-1:0] length;
  logic flag_seen;

  // row ends by kind
  logic row_end;
  logic start;
  logic absorbed_end;
  logic redundant_end;
  logic missing_end;
  logic drain_beat;
  logic unresolved_end;
  logic [TALLY_W-1:0] missing_next;
  logic [TALLY_W-1:0] unresolved_next;

  assign row_end = chain_end.valid && chain_end.last;
  assign start = chain_end.valid && (chain_end.kind == KIND_START);
  assign absorbed_end = row_end && (chain_end.kind == KIND_ABSORBED);
  assign redundant_end = row_end && (chain_end.kind == KIND_ROW);
  assign missing_end = row_end && (chain_end.kind == KIND_SLOT);
  assign drain_beat = chain_end.valid && (chain_end.kind == KIND_DRAIN);
  assign row_unresolved = flag_seen || chain_end.flag;
  assign unresolved_end = drain_beat && chain_end.last && row_unresolved;

  assign missing_next = missing + TALLY_W'(missing_end);
  assign unresolved_next = unresolved + TALLY_W'(unresolved_end);

  assign status_write = row_end
                     && chain_end.flush_end
                     && (chain_end.kind == KIND_SLOT || chain_end.kind == KIND_DRAIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      rank <= '0;
      redundant <= '0;
      missing <= '0;
      unresolved <= '0;
      length <= LENGTH_W'(COLUMNS);
      sub_block <= '0;
      flag_seen <= 1'b0;
    end else if (start) begin
      rank <= '0;
      redundant <= '0;
      missing <= '0;
      unresolved <= '0;
      length <= LENGTH_W'(chain_end.data[14:8]);
      sub_block <= chain_end.data[31:24];
      flag_seen <= 1'b0;
    end else begin
      if (absorbed_end) begin
        rank <= rank + 1'b1;
      end

      if (redundant_end && redundant != '1) begin
        redundant <= redundant + 1'b1;
      end

      if (status_write) begin
        missing <= '0;
        unresolved <= '0;
      end else begin
        missing <= missing_next;
        unresolved <= unresolved_next;
      end

      if (drain_beat) begin
        flag_seen <= row_unresolved && !chain_end.last;
      end
    end
  end

  // block status beat
  always_comb begin
    status_beat = '0;
    status_beat[63:60] = CODE_STATUS;
    status_beat[55:40] = redundant;
    status_beat[39:32] = 8'(length);
    status_beat[31:24] = sub_block;
    status_beat[23:16] = 8'(unresolved_next);
    status_beat[15:8] = 8'(missing_next);
    status_beat[7:0] = 8'(rank);
  end

endmodule
