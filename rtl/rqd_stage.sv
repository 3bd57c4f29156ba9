// One pivot stage, owning column STAGES * tile_index + STAGE.
// An empty stage captures the first row with a nonzero coefficient in its column and
// stores it normalized, one beat behind the chain. A full stage cancels its column from
// every row and drain row that passes, and fills its own drain slot with the stored row.
// The pivot beat and the coefficient-beat match are taken one cycle early, from the
// register ahead, so the cancel path starts at the beat register and sees no storage read.
module rqd_stage
  import rqd_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TILE_INDEX_W-1:0] tile_index,
  input  logic next_valid,
  input  logic next_coef,
  input  logic [INDEX_W-1:0] next_index,
  input  beat_t beat_in,
  output beat_t beat_out
);

  // own column
  logic [COLUMN_W-1:0] column;
  logic [INDEX_W-1:0] coef_index;
  logic [2:0] coef_byte;

  assign column = COLUMN_W'(STAGES) * COLUMN_W'(tile_index) + COLUMN_W'(STAGE);
  assign coef_index = INDEX_W'(column[COLUMN_W-1:3]);
  assign coef_byte = column[2:0];

  // pivot read and match, one cycle early
  logic [63:0] pivot [ROW_BEATS];
  logic [63:0] operand_q;
  logic [7:0] hit_byte_q;
  logic hit;

  always_ff @(posedge clk) begin
    operand_q <= pivot[next_index];
  end

  // The match is kept one-hot over the byte of the own column, so the byte
  // select is a single AND-OR from per-stage flops. A select decoded from the
  // shared strap flop would fan out to every stage and sit on the cancel path.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_byte_q <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        hit_byte_q[j] <= next_valid && next_coef && next_index == coef_index && coef_byte == 3'(j);
      end
    end
  end

  assign hit = |hit_byte_q;

  // coefficient of the own column
  // The inverse and the nonzero test take their own select from the strap, so
  // that the inverse table does not load the multiplier's scalar.
  logic [7:0][7:0] in_bytes;
  logic [7:0] coefficient;
  logic [7:0] coefficient_inverse;
  logic nonzero;

  assign in_bytes = beat_in.data;
  assign coefficient = in_bytes[coef_byte];
  assign nonzero = |coefficient;

  rqd_gf_inverse u_inverse (
    .value(coefficient),
    .inverse(coefficient_inverse)
  );

  // beat decode
  logic row_beat;
  logic drain_beat;
  logic start_beat;
  logic own_slot;
  logic pivot_valid;
  logic cancel_q;
  logic capture_q;
  logic cancel_start;
  logic capture_start;
  logic cancelling;
  logic capturing;
  logic unresolved;
  logic fill;
  logic missing;

  assign row_beat = beat_in.valid && beat_in.kind == KIND_ROW;
  assign drain_beat = beat_in.valid && beat_in.kind == KIND_DRAIN;
  assign start_beat = beat_in.valid && beat_in.kind == KIND_START;
  assign own_slot = beat_in.valid && beat_in.kind == KIND_SLOT && beat_in.column == column;

  assign cancel_start = hit && (row_beat || drain_beat) && pivot_valid;
  assign capture_start = hit && row_beat && !pivot_valid && nonzero;
  assign cancelling = cancel_start || (cancel_q && beat_in.valid);
  assign capturing = capture_start || (capture_q && beat_in.valid);
  assign unresolved = hit && drain_beat && !pivot_valid && nonzero;
  assign fill = own_slot && pivot_valid;
  assign missing = own_slot && !pivot_valid;

  // row state
  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_valid <= 1'b0;
    end else if (start_beat) begin
      pivot_valid <= 1'b0;
    end else if (capture_start) begin
      pivot_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_q <= 1'b0;
      capture_q <= 1'b0;
    end else if (beat_in.valid && (beat_in.last || start_beat)) begin
      cancel_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      if (cancel_start) begin
        cancel_q <= 1'b1;
      end
      if (capture_start) begin
        capture_q <= 1'b1;
      end
    end
  end

  // factor and inverse
  // Both load on every coefficient beat. Only one of them is used for a given
  // row, and the next coefficient beat comes after the last pivot write.
  logic [7:0] factor_q;
  logic [7:0] inverse_q;
  logic [7:0] scale;

  always_ff @(posedge clk) begin
    if (hit) begin
      factor_q <= scale;
      inverse_q <= coefficient_inverse;
    end
  end

  // cancel datapath
  logic [7:0][7:0] operand_bytes;
  logic [7:0][7:0] product;
  logic [63:0] fill_data;

  always_comb begin
    scale = factor_q & {8{!hit}};
    for (int j = 0; j < 8; j++) begin
      scale = scale | (in_bytes[j] & {8{hit_byte_q[j]}});
    end
  end

  assign operand_bytes = operand_q;

  for (genvar j = 0; j < 8; j++) begin : g_cancel
    rqd_gf_multiply u_multiply (
      .scalar(scale),
      .element(operand_bytes[j]),
      .product(product[j])
    );
  end

  // Beats ahead of the coefficient beat were never written in this row's
  // capture, so the slot gets zeros there.
  assign fill_data = beat_in.index < coef_index ? 64'd0 : operand_q;

  // output beat
  beat_t beat_next;

  always_comb begin
    beat_next = beat_in;
    if (cancelling) begin
      beat_next.data = beat_in.data ^ product;
    end
    if (capturing) begin
      beat_next.kind = KIND_ABSORBED;
      beat_next.column = column;
    end
    if (fill) begin
      beat_next.kind = KIND_DRAIN;
      beat_next.data = fill_data;
    end
    if (missing || unresolved) begin
      beat_next.flag = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    beat_out <= beat_next;
    if (rst) begin
      beat_out.valid <= 1'b0;
    end
  end

  // capture write, one beat behind the chain
  logic write_clk;
  logic write_valid_q;
  logic [INDEX_W-1:0] write_index_q;
  logic [63:0] write_data_q;
  logic [7:0][7:0] write_bytes;
  logic [7:0][7:0] write_product;

  rqd_clock_gate u_write_gate (
    .clk(clk),
    .enable(capturing),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index_q <= beat_in.index;
    write_data_q <= beat_in.data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= capturing;
    end
  end

  assign write_bytes = write_data_q;

  for (genvar j = 0; j < 8; j++) begin : g_normalize
    rqd_gf_multiply u_multiply (
      .scalar(inverse_q),
      .element(write_bytes[j]),
      .product(write_product[j])
    );
  end

  // pivot storage, one gated clock per beat
  for (genvar i = 0; i < ROW_BEATS; i++) begin : g_pivot
    logic beat_clk;
    logic [63:0] beat_q;

    rqd_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid_q && write_index_q == INDEX_W'(i)),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= write_product;
    end

    assign pivot[i] = beat_q;
  end

endmodule
