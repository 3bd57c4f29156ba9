// Output consumer of the testbench: drives out_ready, checks framing and compares beats
module output_consumer (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic        out_first,
  input  logic        out_last,
  output logic        out_ready
);
  import rqd_pkg::*;

  // settings: out_ready is high in this share of cycles, 100 for always
  int ready_percent = 100;
  // also drop out_ready for the cycle after the last data beat of each frame
  bit stall_trailers = 1'b0;
  string case_name = "";

  // expected beats, each {out_first, out_last, out_data}
  logic [65:0] expected[$];
  int compared = 0;
  int total_compared = 0;

  // log of transferred beats: the beat, its transfer cycle and the cycle it first became valid
  logic [65:0] log_beat[$];
  int log_cycle[$];
  int log_valid_cycle[$];

  // framing
  bit in_frame = 1'b0;
  int data_beats = 0;
  bit reset_in_frame = 1'b0;
  int trailers = 0;
  int status_beats = 0;
  int cut_frames = 0;

  // stall and reset state
  bit stalled = 1'b0;
  logic [65:0] stalled_beat = '0;
  int valid_since = -1;
  int since_fall = 0;
  int since_rise = 0;
  bit powered = 1'b0;
  int errors = 0;

  initial out_ready = 1'b1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d consumer (%s): %s", cycle, case_name, message);
  endfunction

  task automatic expect_beat(input logic [65:0] value);
    expected.push_back(value);
  endtask

  task automatic clear_log();
    log_beat.delete();
    log_cycle.delete();
    log_valid_cycle.delete();
    compared = 0;
    trailers = 0;
    status_beats = 0;
  endtask

  function automatic string describe(input logic [65:0] value);
    case ({value[65:64], value[63:60]})
      {2'b10, CODE_HEADER}:
        return $sformatf("header column %0d sub-block %0d", value[6:0], value[15:8]);
      {2'b01, CODE_TRAILER}:
        return $sformatf("trailer column %0d status %0d", value[6:0], value[17:16]);
      {2'b11, CODE_STATUS}:
        return $sformatf("status rank %0d missing %0d unresolved %0d sub-block %0d L %0d redundant %0d",
                         value[7:0], value[15:8], value[23:16], value[31:24], value[39:32], value[55:40]);
      default:
        return $sformatf("first %0d last %0d data %016h", value[65], value[64], value[63:0]);
    endcase
  endfunction

  task automatic check_framing(input logic [65:0] value);
    logic first;
    logic last;
    logic [3:0] code;
    first = value[65];
    last = value[64];
    code = value[63:60];

    // A frame cut by reset is dropped when the next frame starts.
    if (first && in_frame) begin
      if (reset_in_frame) begin
        cut_frames++;
        $display("NOTE cycle %0d consumer: frame cut by reset dropped after %0d data beats", cycle, data_beats);
      end else
        fail("out_first inside a frame");
      in_frame = 1'b0;
    end
    if (first)
      reset_in_frame = 1'b0;

    if (first && last) begin
      if (code != CODE_STATUS)
        fail($sformatf("block status beat with code %0h", code));
      status_beats++;
    end else if (first) begin
      if (code != CODE_HEADER)
        fail($sformatf("header beat with code %0h", code));
      in_frame = 1'b1;
      data_beats = 0;
    end else if (!in_frame) begin
      fail("beat outside a frame, with no out_first since the last out_last");
    end else if (reset_in_frame) begin
      fail("a frame cut by reset goes on without out_first");
      in_frame = 1'b0;
    end else if (last) begin
      if (code != CODE_TRAILER)
        fail($sformatf("trailer beat with code %0h", code));
      if (data_beats != SYMBOL_BEATS)
        fail($sformatf("symbol frame with %0d data beats", data_beats));
      trailers++;
      in_frame = 1'b0;
    end else begin
      data_beats++;
      if (data_beats > SYMBOL_BEATS)
        fail("more than 8 data beats in a symbol frame");
    end
  endtask

  task automatic compare(input logic [65:0] value);
    logic [65:0] wanted;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected beat: %s", describe(value)));
      return;
    end
    wanted = expected.pop_front();
    if (value !== wanted)
      fail($sformatf("beat %0d differs\n  expected %s (%h)\n  got      %s (%h)",
                     compared, describe(wanted), wanted, describe(value), value));
    compared++;
    total_compared++;
  endtask

  always @(posedge clk) begin
    logic [65:0] value;
    bit judged;
    value = {out_first, out_last, out_data};

    if (!rst_n) begin
      since_fall++;
      since_rise = 0;
    end else begin
      if (since_fall > 0)
        powered = 1'b1;
      since_fall = 0;
      since_rise++;
    end

    // Beats may still move in the first two cycles of a reset. From then on,
    // and until the first credits can return, out_valid must be low.
    judged = powered && (rst_n ? since_rise >= 1 : since_fall <= 2);
    if (!rst_n && since_fall > 2 && out_valid !== 1'b0)
      fail("out_valid high during reset");
    if (rst_n && powered && since_rise < 10 && out_valid !== 1'b0)
      fail("out_valid high before the credits return after reset");

    // a stalled beat holds
    if (stalled && rst_n && judged) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell while the beat was stalled");
      else if (value !== stalled_beat)
        fail($sformatf("stalled beat changed from %h to %h", stalled_beat, value));
    end

    if (judged && out_valid === 1'b1) begin
      if (!stalled)
        valid_since = cycle;
      if (out_ready) begin
        check_framing(value);
        compare(value);
        log_beat.push_back(value);
        log_cycle.push_back(cycle);
        log_valid_cycle.push_back(valid_since);
        stalled = 1'b0;
      end else begin
        stalled = 1'b1;
        stalled_beat = value;
      end
    end else begin
      stalled = 1'b0;
    end

    // the reset drops what is left of the case
    if (!rst_n) begin
      stalled = 1'b0;
      if (since_fall >= 2 && in_frame)
        reset_in_frame = 1'b1;
      if (since_fall == 2)
        expected.delete();
    end

    if (stall_trailers && in_frame && data_beats == SYMBOL_BEATS && out_ready)
      out_ready <= 1'b0;
    else
      out_ready <= $urandom_range(0, 99) < ready_percent;
  end

endmodule
