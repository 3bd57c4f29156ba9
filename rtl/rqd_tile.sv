// Pivot-stage tile: chain input register, STAGES pivot stages and the passing bus register
module rqd_tile
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TILE_INDEX_W-1:0] tile_index,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic [BEAT_W-1:0] chain_in,
  output logic [BEAT_W-1:0] chain_out,
  input  logic [BUS_SLICE_W-1:0] bus_in,
  output logic [BUS_SLICE_W-1:0] bus_out
);

  // reset and strap
  logic rst_q;
  logic [TILE_INDEX_W-1:0] tile_index_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The strap is registered so that the column decode in every stage starts at
  // a flop, and no timing path starts at the tile_index pins.
  always_ff @(posedge clk) begin
    tile_index_q <= tile_index;
  end

  // chain input register
  beat_t chain_beat;
  beat_t input_q;
  beat_t [STAGES:0] stage_beat;

  assign chain_beat = chain_in;

  always_ff @(posedge clk) begin
    input_q <= chain_beat;
    if (rst_q) begin
      input_q.valid <= 1'b0;
    end
  end

  assign stage_beat[0] = input_q;

  // stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic next_valid;
    logic next_coef;
    logic [INDEX_W-1:0] next_index;

    if (s == 0) begin : g_head
      assign next_valid = chain_beat.valid;
      assign next_coef = chain_beat.coef;
      assign next_index = chain_beat.index;
    end else begin : g_body
      assign next_valid = stage_beat[s-1].valid;
      assign next_coef = stage_beat[s-1].coef;
      assign next_index = stage_beat[s-1].index;
    end

    rqd_stage #(
      .STAGE(s)
    ) u_stage (
      .clk(clk),
      .rst(rst_q),
      .scan_en(scan_en),
      .tile_index(tile_index_q),
      .next_valid(next_valid),
      .next_coef(next_coef),
      .next_index(next_index),
      .beat_in(stage_beat[s]),
      .beat_out(stage_beat[s+1])
    );
  end

  assign chain_out = stage_beat[STAGES];

  // passing bus
  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
