// Top-level testbench of rqd_top
module rqd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rqd_pkg::*;

  localparam int QUIET_CYCLES = 200;
  localparam int CASE_LIMIT = 20000;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ERROR_LIMIT = 40;

  // run settings
  string test = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.889;
  int errors = 0;

  // clock and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design under test
  logic row_valid;
  logic [63:0] row_data;
  logic [1:0] row_type;
  logic row_last;
  logic row_credit;
  logic out_valid;
  logic [63:0] out_data;
  logic out_first;
  logic out_last;
  logic out_ready;
  logic [BUS_W-1:0] pbus_in;
  logic [BUS_W-1:0] pbus_out;
  logic [SCAN_PORTS-1:0] scan_out;

  rqd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_type(row_type),
    .row_last(row_last),
    .row_credit(row_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_ready(out_ready),
    .pbus_in(pbus_in),
    .pbus_out(pbus_out),
    .scan_en(1'b0),
    .scan_in({SCAN_PORTS{1'b0}}),
    .scan_out(scan_out)
  );

  // bench models
  row_sender sender (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .row_credit(row_credit),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_type(row_type),
    .row_last(row_last)
  );

  output_consumer consumer (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_ready(out_ready)
  );

  bus_checker bus (
    .clk(clk),
    .cycle(cycle),
    .pbus_in(pbus_in),
    .pbus_out(pbus_out)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d bench: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + sender.errors + consumer.errors + bus.errors;
  endfunction

  // control outputs are known once reset has acted
  always @(posedge clk) begin
    if (cycle >= 3 && $isunknown({row_credit, out_valid, out_first, out_last}))
      fail($sformatf("unknown control output: row_credit %b out_valid %b out_first %b out_last %b",
                     row_credit, out_valid, out_first, out_last));
    if (cycle >= 3 && out_valid === 1'b1 && $isunknown(out_data))
      fail("unknown bits on out_data while out_valid is high");
  end

  // end of run
  task automatic finish_run();
    int total;
    total = total_errors();
    $display("INFO cycles %0d, beats sent %0d, beats compared %0d, bus words compared %0d",
             cycle, sender.total_sent, consumer.total_compared, bus.compared);
    $display("INFO errors: bench %0d, sender %0d, consumer %0d, bus %0d",
             errors, sender.errors, consumer.errors, bus.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  always @(posedge clk)
    if (total_errors() >= ERROR_LIMIT) begin
      $display("INFO stopping after %0d errors", ERROR_LIMIT);
      finish_run();
    end

  // case files
  logic [67:0] case_in[$];
  logic [67:0] case_out[$];
  string case_name = "";

  task automatic read_case(input string path, input int width, ref logic [67:0] beats[$]);
    int fd;
    int lines;
    string line;
    logic [67:0] value;
    beats.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      lines++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (lines == 1 && line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line.len() != 17 || $sscanf(line, "%h", value) != 1 || value[67:64] > 4'(width)) begin
        fail($sformatf("%s line %0d is not a beat: '%s'", path, lines, line));
        continue;
      end
      beats.push_back(value);
    end
    $fclose(fd);
    if (beats.size() == 0)
      fail($sformatf("%s holds no beats", path));
  endtask

  // load a case into the sender and the consumer
  task automatic load_case(input string name);
    case_name = name;
    read_case({case_dir, "/", name, ".in"}, 7, case_in);
    read_case({case_dir, "/", name, ".out"}, 3, case_out);
    sender.clear_log();
    consumer.clear_log();
    consumer.case_name = name;
    foreach (case_in[i])
      sender.push(case_in[i]);
    foreach (case_out[i])
      consumer.expect_beat(case_out[i][65:0]);
    $display("INFO cycle %0d case %s: %0d beats in, %0d beats out", cycle, name, case_in.size(), case_out.size());
  endtask

  // wait until the case has been sent and every output beat has arrived
  task automatic finish_case();
    int waited;
    waited = 0;
    while ((sender.queue.size() != 0 || consumer.expected.size() != 0) && waited < CASE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= CASE_LIMIT)
      fail($sformatf("case %s not done after %0d cycles: %0d beats not sent, %0d output beats missing, %0d credits held",
                     case_name, CASE_LIMIT, sender.queue.size(), consumer.expected.size(), sender.credits));

    // nothing more may come out, and every credit is back
    repeat (QUIET_CYCLES) @(posedge clk);
    if (sender.credits != ROW_CREDITS)
      fail($sformatf("case %s: sender holds %0d credits when idle, expected %0d", case_name, sender.credits, ROW_CREDITS));
    if (consumer.in_frame)
      fail($sformatf("case %s: a symbol frame is still open", case_name));
    $display("INFO cycle %0d case %s done: %0d beats compared", cycle, case_name, consumer.compared);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    finish_case();
  endtask

  // Reset for a whole number of cycles, asserted and released at the same
  // point inside the cycle, so that exactly that many edges see it low.
  task automatic apply_reset(input int length, input real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b1;
    $display("INFO cycle %0d reset of %0d cycles released, sender leaves its reset %0d cycles later",
             cycle, length, sender.release_delay);
  endtask

  function automatic real random_phase();
    return $urandom_range(10, 90) / 100.0;
  endfunction

  function automatic bit gave_up(input int waited, input int limit, input string what);
    if (waited >= limit)
      fail($sformatf("gave up waiting for %s after %0d cycles", what, limit));
    return waited >= limit;
  endfunction

  // fields of a configuration beat
  function automatic bit is_config(input logic [67:0] beat);
    return beat[66:65] == ROW_CONFIG;
  endfunction

  function automatic int packet_length(input logic [67:0] beat);
    int length;
    length = int'(beat[14:8]);
    return (length == 0 || length > COLUMNS) ? COLUMNS : length;
  endfunction

  // Workload: full rate, out_ready high, and the third flush held back until
  // the chain is idle so that the latency is measured from an empty chain.
  task automatic run_workload();
    int hold;
    int waited;
    int start_cycle;
    int flush_cycle;
    int status_cycle;
    int header_cycle;
    int row_cycles;
    int rows;
    int previous_first;
    bit row_begins;
    int statuses;

    load_case("workload");
    hold = -1;
    foreach (case_in[i])
      if (is_config(case_in[i]) && case_in[i][1])
        hold = i;
    if (hold < 0)
      fail("workload has no flush packet");
    sender.stop_before = hold;

    // wait for the idle chain: rows sent, input buffer empty, second block delivered
    waited = 0;
    while (!(sender.sent == hold && sender.credits == ROW_CREDITS && consumer.status_beats >= 2) && waited < CASE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    void'(gave_up(waited, CASE_LIMIT, "the workload's third block to be idle"));
    repeat (QUIET_CYCLES) @(posedge clk);
    sender.stop_before = -1;
    finish_case();

    // row_cycles over the first block
    start_cycle = -1;
    flush_cycle = -1;
    row_cycles = 0;
    rows = 0;
    previous_first = -1;
    row_begins = 1'b1;
    foreach (sender.log_beat[i]) begin
      logic [67:0] beat;
      beat = sender.log_beat[i];
      if (is_config(beat)) begin
        if (beat[0] && start_cycle < 0)
          start_cycle = sender.log_cycle[i];
        if (beat[1] && start_cycle >= 0)
          break;
        previous_first = -1;
        row_begins = 1'b1;
      end else begin
        if (row_begins) begin
          if (previous_first >= 0 && sender.log_cycle[i] - previous_first > row_cycles)
            row_cycles = sender.log_cycle[i] - previous_first;
          previous_first = sender.log_cycle[i];
          rows++;
        end
        row_begins = beat[64];
      end
    end
    if (hold >= 0 && hold < sender.log_cycle.size())
      flush_cycle = sender.log_cycle[hold];

    // block_cycles to the first status beat, latency_cycles to the third block's column 0
    status_cycle = -1;
    header_cycle = -1;
    statuses = 0;
    foreach (consumer.log_beat[i]) begin
      logic [65:0] beat;
      beat = consumer.log_beat[i];
      if (beat[65] && beat[64]) begin
        statuses++;
        if (statuses == 1)
          status_cycle = consumer.log_cycle[i];
      end
      if (statuses == 2 && header_cycle < 0 && beat[65] && !beat[64] && beat[6:0] == 0)
        header_cycle = consumer.log_valid_cycle[i];
    end

    if (rows < 2 || start_cycle < 0 || status_cycle < 0 || flush_cycle < 0 || header_cycle < 0) begin
      fail($sformatf("workload figures not measured: rows %0d, start %0d, status %0d, flush %0d, header %0d",
                     rows, start_cycle, status_cycle, flush_cycle, header_cycle));
      return;
    end
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE block_cycles %0d", status_cycle - start_cycle);
    $display("FIGURE latency_cycles %0d", header_cycle - flush_cycle);
    if (row_cycles > 16)
      fail($sformatf("row_cycles %0d over 16", row_cycles));
    if (status_cycle - start_cycle > 2300)
      fail($sformatf("block_cycles %0d over 2300", status_cycle - start_cycle));
    if (header_cycle - flush_cycle > 95)
      fail($sformatf("latency_cycles %0d over 95", header_cycle - flush_cycle));
  endtask

  // full_l64 with out_ready low over the last 8 symbols of the drain
  task automatic run_ready_low_tail();
    int symbols;
    int waited;
    load_case("full_l64");
    symbols = 0;
    foreach (case_out[i])
      if (!case_out[i][65] && case_out[i][64])
        symbols++;
    waited = 0;
    while (consumer.trailers < symbols - 8 && waited < CASE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!gave_up(waited, CASE_LIMIT, "the drain's tail")) begin
      consumer.ready_percent = 0;
      $display("INFO cycle %0d out_ready low with %0d beats to come", cycle, consumer.expected.size());
      repeat (400) @(posedge clk);
      consumer.ready_percent = 100;
    end
    finish_case();
  endtask

  // L = 48: headers follow every ceil(L/8)+8 cycles after the first gap
  task automatic run_l48();
    int first;
    int second;
    int last;
    int headers;
    int length;
    int previous;
    real spacing;
    load_case("l48");
    length = -1;
    foreach (case_in[i])
      if (length < 0 && is_config(case_in[i]) && case_in[i][0])
        length = packet_length(case_in[i]);
    finish_case();

    first = -1;
    second = -1;
    last = -1;
    headers = 0;
    foreach (consumer.log_beat[i]) begin
      if (consumer.log_beat[i][65] && consumer.log_beat[i][64])
        break;
      if (consumer.log_beat[i][65]) begin
        if (first < 0)
          first = consumer.log_cycle[i];
        else if (second < 0)
          second = consumer.log_cycle[i];
        last = consumer.log_cycle[i];
        headers++;
      end
    end
    if (headers < 3 || length < 0) begin
      fail($sformatf("drain rate not measured: %0d headers, L %0d", headers, length));
      return;
    end
    // The first gap may be one cycle longer: column 0's header leaves before
    // the first trailer has to be waited for.
    spacing = real'(last - second) / (headers - 2);
    $display("INFO drain at L = %0d: %0d headers, first gap %0d, then %0.2f cycles apart on average",
             length, headers, second - first, spacing);
    if (second - first > (length + 7) / 8 + 9) begin
      fail($sformatf("first drain gap %0d cycles over %0d", second - first, (length + 7) / 8 + 9));
    end
    if (spacing > (length + 7) / 8 + 8) begin
      fail($sformatf("drain spacing %0.2f cycles over %0d", spacing, (length + 7) / 8 + 8));
      previous = -1;
      foreach (consumer.log_beat[i]) begin
        if (consumer.log_beat[i][65] && consumer.log_beat[i][64])
          break;
        if (consumer.log_beat[i][65]) begin
          if (previous >= 0 && consumer.log_cycle[i] - previous > (length + 7) / 8 + 8)
            $display("INFO header of column %0d in cycle %0d, %0d cycles after the one before",
                     consumer.log_beat[i][6:0], consumer.log_cycle[i], consumer.log_cycle[i] - previous);
          previous = consumer.log_cycle[i];
        end
      end
    end
  endtask

  // reset in mid-traffic, cutting an output symbol and an input row
  task automatic run_reset_mid();
    int waited;
    int column;
    real phase;
    load_case("workload");
    column = $urandom_range(1, 40);
    phase = random_phase();

    // Look between edges, so that the models have seen the last one. At most
    // two more beats can move before the reset acts, so the frame stays cut.
    waited = 0;
    do begin
      @(posedge clk);
      #(period_ns * phase);
      waited++;
    end while (!(consumer.trailers >= column && consumer.in_frame && consumer.data_beats >= 1
                 && consumer.data_beats <= 5 && sender.in_row) && waited < CASE_LIMIT);
    if (gave_up(waited, CASE_LIMIT, "a cycle inside both a row and a symbol"))
      return;
    $display("INFO cycle %0d cutting symbol %0d after %0d data beats, and row beat %0d", cycle, consumer.trailers,
             consumer.data_beats, sender.sent);
    rst_n = 1'b0;
    repeat ($urandom_range(8, 16)) @(posedge clk);
    #(period_ns * random_phase());
    rst_n = 1'b1;

    load_case("small");
    finish_case();
    if (consumer.cut_frames != 1)
      fail($sformatf("%0d frames seen cut by the reset, expected 1", consumer.cut_frames));
    if (sender.first_send_cycle != sender.first_credit_cycle + 1)
      fail($sformatf("first beat after reset in cycle %0d, first credit in cycle %0d",
                     sender.first_send_cycle, sender.first_credit_cycle));
  endtask

  // Resets of exactly the minimum length from random points in traffic. The
  // wait is drawn over about the length of the case, drain included.
  task automatic run_reset_min();
    string traffic[4] = '{"full_l64", "workload", "l13", "redundant"};
    int wait_cycles;
    for (int round = 0; round < 2; round++) begin
      load_case(traffic[(seed + 2 * round) % 4]);
      wait_cycles = $urandom_range(1, case_in.size() + case_out.size() * 8 / 5);
      repeat (wait_cycles) @(posedge clk);
      $display("INFO cycle %0d reset %0d cycles into case %s, %0d beats sent, %0d beats received", cycle,
               wait_cycles, case_name, sender.sent, consumer.compared);
      sender.garbage_in_reset = 1'b1;
      apply_reset(8, random_phase());
      sender.garbage_in_reset = 1'b0;
      run_case("small");
    end
  endtask

  // L = 4 with out_ready low while both drains run
  task automatic run_short_stall();
    int waited;
    consumer.ready_percent = 0;
    load_case("short_stall");
    waited = 0;
    while (sender.queue.size() != 0 && waited < CASE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    void'(gave_up(waited, CASE_LIMIT, "short_stall to be sent"));
    repeat (600) @(posedge clk);
    consumer.ready_percent = 100;
    finish_case();
    if (consumer.status_beats != 2)
      fail($sformatf("%0d block status beats for two flushes", consumer.status_beats));
  endtask

  // test sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($urandom(seed));
    $display("INFO test %s seed %0d period %0.3f ns", test, seed, period_ns);

    apply_reset(12, 0.5);

    case (test)
      "workload":
        run_workload();
      "start_behind":
        run_case("start_behind");
      "ready_low_tail":
        run_ready_low_tail();
      "ready_random": begin
        consumer.ready_percent = $urandom_range(30, 70);
        run_case("redundant");
        apply_reset(8, random_phase());
        consumer.ready_percent = 100;
        consumer.stall_trailers = 1'b1;
        run_case("l13");
        consumer.stall_trailers = 1'b0;
      end
      "sender_idle": begin
        sender.gap_percent = 30;
        run_case("full_l64");
      end
      "deficient": begin
        run_case("deficient");
        apply_reset(8, random_phase());
        run_case("inverse_sweep");
      end
      "l48":
        run_l48();
      "reset_mid":
        run_reset_mid();
      "reset_min":
        run_reset_min();
      "short_stall":
        run_short_stall();
      "config": begin
        run_case("both_bits");
        apply_reset(8, random_phase());
        run_case("subblocks");
        apply_reset(8, random_phase());
        run_case("no_start");
      end
      default:
        fail($sformatf("unknown test '%s'", test));
    endcase

    finish_run();
  end

endmodule
