// Decoder partition: a 4 x 4 array of pivot-stage tiles and their control.
// Rows enter through the input buffer and the chain head into tile (0,0), run
// down each tile column and back up through a two-register return to the top
// of the next column, and leave tile (3,3) into the rank tracker and the
// output formatter. The passing bus crosses each tile row with no top flops.
module rqd_top
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic row_valid,
  input  logic [63:0] row_data,
  input  logic [1:0] row_type,
  input  logic row_last,
  output logic row_credit,

  output logic out_valid,
  output logic [63:0] out_data,
  output logic out_first,
  output logic out_last,
  input  logic out_ready,

  input  logic [BUS_W-1:0] pbus_in,
  output logic [BUS_W-1:0] pbus_out,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  // reset
  // Each strip has its own reset register, both loaded from the synchronizer
  // in the same cycle. The north one serves the north strip and tile rows 0
  // and 1, the south one the south strip and tile rows 2 and 3, so that no
  // reset net spans the whole die.
  logic synced_rst_n;
  logic rst_north;
  logic rst_south;

  rqd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .synced_rst_n(synced_rst_n)
  );

  rqd_reset_register u_reset_north (
    .clk(clk),
    .synced_rst_n(synced_rst_n),
    .rst(rst_north)
  );

  rqd_reset_register u_reset_south (
    .clk(clk),
    .synced_rst_n(synced_rst_n),
    .rst(rst_south)
  );

  // row input and chain head
  logic head_valid;
  logic [1:0] head_type;
  logic head_last;
  logic [63:0] head_data;
  logic head_pop;
  logic symbol_credit;
  beat_t chain_head;

  rqd_row_input u_row_input (
    .clk(clk),
    .rst(rst_north),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_type(row_type),
    .row_last(row_last),
    .row_credit(row_credit),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_last(head_last),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  rqd_chain_head u_chain_head (
    .clk(clk),
    .rst(rst_north),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_last(head_last),
    .head_data(head_data),
    .head_pop(head_pop),
    .symbol_credit(symbol_credit),
    .chain_out(chain_head)
  );

  // tile array
  beat_t tile_chain_in [TILE_ROWS][TILE_COLS];
  beat_t tile_chain_out [TILE_ROWS][TILE_COLS];
  logic [BUS_SLICE_W-1:0] tile_bus_in [TILE_ROWS][TILE_COLS];
  logic [BUS_SLICE_W-1:0] tile_bus_out [TILE_ROWS][TILE_COLS];
  beat_t return_north [TILE_COLS-1];

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    for (genvar c = 0; c < TILE_COLS; c++) begin : g_col
      localparam int INDEX = TILE_ROWS * c + r;

      if (r > 0) begin : g_chain_down
        assign tile_chain_in[r][c] = tile_chain_out[r-1][c];
      end else if (c > 0) begin : g_chain_return
        assign tile_chain_in[r][c] = return_north[c-1];
      end else begin : g_chain_head
        assign tile_chain_in[r][c] = chain_head;
      end

      if (c > 0) begin : g_bus_east
        assign tile_bus_in[r][c] = tile_bus_out[r][c-1];
      end else begin : g_bus_port
        assign tile_bus_in[r][c] = pbus_in[BUS_SLICE_W*r +: BUS_SLICE_W];
      end

      logic tile_rst;
      if (r < TILE_ROWS / 2) begin : g_reset_north
        assign tile_rst = rst_north;
      end else begin : g_reset_south
        assign tile_rst = rst_south;
      end

      rqd_tile u_tile (
        .clk(clk),
        .rst(tile_rst),
        .scan_en(scan_en),
        .tile_index(TILE_INDEX_W'(INDEX)),
        .scan_in(scan_in[TILE_CHAINS*INDEX +: TILE_CHAINS]),
        .scan_out(scan_out[TILE_CHAINS*INDEX +: TILE_CHAINS]),
        .chain_in(tile_chain_in[r][c]),
        .chain_out(tile_chain_out[r][c]),
        .bus_in(tile_bus_in[r][c]),
        .bus_out(tile_bus_out[r][c])
      );
    end

    assign pbus_out[BUS_SLICE_W*r +: BUS_SLICE_W] = tile_bus_out[r][TILE_COLS-1];
  end

  // Each column return is registered below its column in the south strip and
  // again above the next column in the north strip, so every chain_in is
  // driven from a flop at most a channel away.
  for (genvar c = 0; c < TILE_COLS - 1; c++) begin : g_return
    beat_t return_south;

    rqd_beat_register u_south (
      .clk(clk),
      .rst(rst_south),
      .d(tile_chain_out[TILE_ROWS-1][c]),
      .q(return_south)
    );

    rqd_beat_register u_north (
      .clk(clk),
      .rst(rst_north),
      .d(return_south),
      .q(return_north[c])
    );
  end

  // end of chain
  beat_t chain_end;
  logic [7:0] sub_block;
  logic row_unresolved;
  logic status_write;
  logic [63:0] status_beat;
  logic header_write;
  logic data_write;
  logic trailer_write;
  logic [COLUMN_W-1:0] frame_column;
  logic [63:0] frame_data;
  logic [1:0] frame_status;
  logic frame_flush_end;

  assign chain_end = tile_chain_out[TILE_ROWS-1][TILE_COLS-1];

  rqd_rank_tracker u_rank_tracker (
    .clk(clk),
    .rst(rst_south),
    .chain_end(chain_end),
    .sub_block(sub_block),
    .row_unresolved(row_unresolved),
    .status_write(status_write),
    .status_beat(status_beat)
  );

  rqd_formatter u_formatter (
    .chain_end(chain_end),
    .row_unresolved(row_unresolved),
    .header_write(header_write),
    .data_write(data_write),
    .trailer_write(trailer_write),
    .column(frame_column),
    .data(frame_data),
    .status(frame_status),
    .flush_end(frame_flush_end)
  );

  rqd_output_buffer u_output_buffer (
    .clk(clk),
    .rst(rst_south),
    .scan_en(scan_en),
    .header_write(header_write),
    .data_write(data_write),
    .trailer_write(trailer_write),
    .column(frame_column),
    .sub_block(sub_block),
    .data(frame_data),
    .status(frame_status),
    .flush_end(frame_flush_end),
    .status_write(status_write),
    .status_beat(status_beat),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_ready(out_ready),
    .symbol_credit(symbol_credit)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_PORTS-1:TILES*TILE_CHAINS] = '0;

endmodule
