// Scan shift through every chain of a netlist: each chain must pass a random
// stream unchanged but for its length in cycles and the inversion of each flop.
`timescale 1ns/1ps
module scan_shift_tb;
  import rqd_pkg::*;

`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_PORTS;
`else
  localparam int CHAINS = TILE_CHAINS;
`endif
  localparam int LIMIT = 600;
  localparam int CYCLES = 3 * LIMIT;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  rqd_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .row_valid(1'b0),
    .row_data(64'd0),
    .row_type(2'd0),
    .row_last(1'b0),
    .row_credit(),
    .out_valid(),
    .out_data(),
    .out_first(),
    .out_last(),
    .out_ready(1'b0),
    .pbus_in({BUS_W{1'b0}}),
    .pbus_out(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rqd_tile dut (
    .clk(clk),
    .rst(1'b0),
    .scan_en(scan_en),
    .tile_index(4'd0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chain_in({BEAT_W{1'b0}}),
    .chain_out(),
    .bus_in({BUS_SLICE_W{1'b0}}),
    .bus_out()
  );
`endif

  always #2.5 clk = ~clk;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  int errors = 0;
  int total = 0;
  int expected_flops = -1;

  initial begin
    void'($value$plusargs("flops=%d", expected_flops));

    // stream in random bits on every chain, sampling the outputs before each edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(0, 1);
        scan_in[chain] = sent[chain][cycle];
      end
      #2.4;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      @(posedge clk);
      #0.1;
    end

    // find each chain's length from where the stream comes back
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int length = 0; length <= LIMIT && found < 0; length++) begin
        bit match;
        match = 1'b1;
        for (int cycle = LIMIT + 1; cycle < CYCLES && match; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ length[0]))
            match = 1'b0;
        if (match)
          found = length;
      end
      if (found < 0) begin
        errors++;
        $display("ERROR chain %0d: the stream does not come back within %0d flops", chain, LIMIT);
      end else begin
        total += found;
        $display("chain %0d: %0d flops", chain, found);
        if (found == 0) begin
          errors++;
          $display("ERROR chain %0d has no flop", chain);
        end
      end
    end

    $display("chains %0d, flops on chains %0d", CHAINS, total);
    if (expected_flops >= 0 && total != expected_flops) begin
      errors++;
      $display("ERROR %0d flops in the netlist, %0d on chains", expected_flops, total);
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
