// Row sender of the testbench, with its own reset and credit count
module row_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        row_credit,
  output logic        row_valid,
  output logic [63:0] row_data,
  output logic [1:0]  row_type,
  output logic        row_last
);
  import rqd_pkg::*;

  // settings
  int gap_percent = 0;
  int stop_before = -1;
  bit garbage_in_reset = 1'b0;

  // beats to send, each {row_type * 2 + row_last, row_data}
  logic [67:0] queue[$];
  int sent = 0;
  int total_sent = 0;

  // log of sent beats, stamped with the cycle in which the decoder samples them
  logic [67:0] log_beat[$];
  int log_cycle[$];

  // own reset and credits
  bit active = 1'b0;
  int release_delay = 0;
  int since_fall = 0;
  int since_rise = 0;
  int credits = 0;

  // first credits after a reset
  int first_credit_edge = -1;
  int credit_run = 0;
  int first_credit_cycle = -1;
  int first_send_cycle = -1;

  int gap = 0;
  bit in_row = 1'b0;
  int errors = 0;

  logic beat_valid = 1'b0;
  logic [67:0] beat = '0;
  logic garbage_valid = 1'b0;
  logic [67:0] garbage = '0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d sender: %s", cycle, message);
  endfunction

  task automatic push(input logic [67:0] value);
    queue.push_back(value);
  endtask

  task automatic clear_log();
    log_beat.delete();
    log_cycle.delete();
    sent = 0;
  endtask

  function automatic logic [67:0] random_beat();
    return {1'b0, 2'($urandom_range(0, 3)), 1'($urandom), $urandom, $urandom};
  endfunction

  // A sender in reset drives nothing, except the optional junk beats that
  // test that the decoder drops beats during reset.
  assign row_valid = rst_n ? beat_valid : garbage_valid;
  assign row_data = rst_n ? beat[63:0] : garbage[63:0];
  assign row_type = rst_n ? beat[66:65] : garbage[66:65];
  assign row_last = rst_n ? beat[64] : garbage[64];

  always @(posedge clk) begin
    if (!rst_n) begin

      // in reset
      since_fall++;
      since_rise = 0;
      if (since_fall == 1)
        release_delay = $urandom_range(0, 7);
      active = 1'b0;
      credits = 0;
      queue.delete();
      sent = 0;
      gap = 0;
      in_row = 1'b0;
      first_credit_edge = -1;
      credit_run = 0;
      first_credit_cycle = -1;
      first_send_cycle = -1;
      beat_valid <= 1'b0;

      // The decoder may still return a credit in the first two cycles.
      if (since_fall > 2 && row_credit !== 1'b0)
        fail("row_credit high while rst_n is low");

      garbage_valid <= garbage_in_reset && since_fall >= 2;
      garbage <= random_beat();

    end else begin
      since_fall = 0;
      since_rise++;
      garbage_valid <= 1'b0;

      // first credits: 16 in consecutive cycles, the first at the 11th edge, or the
      // 12th when the synchroniser resolves late
      if (first_credit_edge < 0) begin
        if (row_credit === 1'b1) begin
          first_credit_edge = since_rise;
          credit_run = 1;
          if (since_rise < 11 || since_rise > 12)
            fail($sformatf("first credit at edge %0d after reset, expected 11 or 12", since_rise));
        end else if (since_rise == 13) begin
          fail("no credit by the 13th edge after reset");
          first_credit_edge = 0;
          credit_run = ROW_CREDITS;
        end
      end else if (credit_run < ROW_CREDITS) begin
        if (row_credit === 1'b1)
          credit_run++;
        else begin
          fail($sformatf("only %0d credits in consecutive cycles after reset", credit_run));
          credit_run = ROW_CREDITS;
        end
      end

      // leave own reset 0 to 7 cycles after the decoder's synchroniser
      if (!active) begin
        if (row_credit !== 1'b0)
          fail("credit returned while the sender is still in reset");
        if (since_rise >= 2 + release_delay)
          active = 1'b1;
        beat_valid <= 1'b0;
      end else begin

        // count credits
        if (row_credit === 1'b1) begin
          credits++;
          if (first_credit_cycle < 0)
            first_credit_cycle = cycle;
        end
        if (credits > ROW_CREDITS)
          fail($sformatf("sender holds %0d credits", credits));

        // send the next beat, or idle
        if (gap > 0) begin
          gap--;
          beat_valid <= 1'b0;
        end else if (queue.size() > 0 && credits > 0 && sent != stop_before) begin
          logic [67:0] next;
          next = queue.pop_front();
          credits--;
          sent++;
          total_sent++;
          beat <= next;
          beat_valid <= 1'b1;
          log_beat.push_back(next);
          log_cycle.push_back(cycle + 1);
          if (first_send_cycle < 0)
            first_send_cycle = cycle + 1;
          in_row = next[66:65] != ROW_CONFIG && !next[64];
          if (in_row && gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
            gap = $urandom_range(1, 3);
        end else begin
          beat_valid <= 1'b0;
        end
      end
    end
  end

endmodule
