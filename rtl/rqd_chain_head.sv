// Chain head: configuration decoder, drain sequencer and the register that
// feeds the first tile. Row beats pass from the input buffer at one a cycle
// with their index and coefficient tags. A configuration beat stays at the
// buffer's head while its drain slots and start token are sent, so every beat
// behind it waits, and a slot only starts while a symbol credit is held.
module rqd_chain_head
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic head_valid,
  input  logic [1:0] head_type,
  input  logic head_last,
  input  logic [63:0] head_data,
  output logic head_pop,

  input  logic symbol_credit,

  output beat_t chain_out
);

  localparam int CREDIT_W = $clog2(SYMBOL_CREDITS + 1);
  localparam int COUNT_W = 9;

  // configuration
  logic [LENGTH_W-1:0] length;
  logic [7:0] sub_block;

  logic [INDEX_W-1:0] coef_beats;
  logic [INDEX_W-1:0] last_index;

  assign coef_beats = INDEX_W'((length + LENGTH_W'(7)) >> 3);
  assign last_index = coef_beats + INDEX_W'(SYMBOL_BEATS - 1);

  // configuration packet fields
  logic start_bit;
  logic flush_bit;
  logic new_block_bit;
  logic [6:0] length_field;
  logic [7:0] count_field;
  logic [LENGTH_W-1:0] new_length;
  logic [COUNT_W-1:0] new_count;
  logic [8:0] sub_block_plus;
  logic [7:0] new_sub_block;

  assign start_bit = head_data[0];
  assign flush_bit = head_data[1];
  assign new_block_bit = head_data[2];
  assign length_field = head_data[14:8];
  assign count_field = head_data[23:16];

  always_comb begin
    if (length_field == '0 || length_field > 7'(COLUMNS)) begin
      new_length = LENGTH_W'(COLUMNS);
    end else begin
      new_length = LENGTH_W'(length_field);
    end
  end

  assign new_count = (count_field == '0) ? COUNT_W'(256) : COUNT_W'(count_field);
  assign sub_block_plus = {1'b0, sub_block} + 9'd1;

  always_comb begin
    if (new_block_bit || sub_block_plus >= new_count) begin
      new_sub_block = '0;
    end else begin
      new_sub_block = sub_block_plus[7:0];
    end
  end

  // sequencing
  logic [INDEX_W-1:0] index;
  logic [COLUMN_W-1:0] column;
  logic [CREDIT_W-1:0] credits;
  logic flushed;

  logic is_config;
  logic is_row;
  logic slot_phase;
  logic start_phase;
  logic slot_go;
  logic slot_end;
  logic final_slot;
  logic drain_done;
  logic credit_taken;

  assign is_config = head_valid && (head_type == ROW_CONFIG);
  assign is_row = head_valid && (head_type != ROW_CONFIG);
  assign slot_phase = is_config && flush_bit && !flushed;
  assign start_phase = is_config && start_bit && (flushed || !flush_bit);

  assign slot_go = slot_phase && (index != '0 || credits != '0);
  assign credit_taken = slot_go && (index == '0);
  assign slot_end = (index == last_index);
  assign final_slot = (column == COLUMN_W'(length - LENGTH_W'(1)));
  assign drain_done = slot_go && slot_end && final_slot;

  // A packet with neither bit set, and a flush without start once its drain
  // is done, leave the buffer with nothing sent.
  assign head_pop = is_row
                 || start_phase
                 || (is_config && !start_bit && !flush_bit)
                 || (drain_done && !start_bit);

  always_ff @(posedge clk) begin
    if (rst) begin
      length <= LENGTH_W'(COLUMNS);
      sub_block <= '0;
      index <= '0;
      column <= '0;
      credits <= CREDIT_W'(SYMBOL_CREDITS);
      flushed <= 1'b0;
    end else begin
      if (start_phase) begin
        length <= new_length;
        sub_block <= new_sub_block;
      end

      if (is_row) begin
        index <= head_last ? '0 : index + 1'b1;
      end else if (slot_go) begin
        index <= slot_end ? '0 : index + 1'b1;
      end else if (is_config && !slot_phase) begin
        index <= '0;
      end

      if (slot_go && slot_end) begin
        column <= final_slot ? '0 : column + 1'b1;
      end

      credits <= credits + CREDIT_W'(symbol_credit) - CREDIT_W'(credit_taken);

      if (drain_done && start_bit) begin
        flushed <= 1'b1;
      end else if (start_phase) begin
        flushed <= 1'b0;
      end
    end
  end

  // beat to the chain
  beat_t beat;

  always_comb begin
    beat.valid = is_row || slot_go || start_phase;
    beat.kind = KIND_ROW;
    beat.index = index;
    beat.coef = (index < coef_beats);
    beat.last = head_last;
    beat.column = '0;
    beat.flag = 1'b0;
    beat.flush_end = 1'b0;
    beat.data = head_data;

    if (slot_phase) begin
      beat.kind = KIND_SLOT;
      beat.last = slot_end;
      beat.column = column;
      beat.flush_end = final_slot;
      beat.data = '0;
    end else if (start_phase) begin
      beat.kind = KIND_START;
      beat.index = '0;
      beat.coef = 1'b0;
      beat.last = 1'b1;
      beat.data = '0;
      beat.data[14:8] = 7'(new_length);
      beat.data[23:16] = count_field;
      beat.data[31:24] = new_sub_block;
    end
  end

  rqd_beat_register u_head_register (
    .clk(clk),
    .rst(rst),
    .d(beat),
    .q(chain_out)
  );

endmodule
