// Four-state reset check: from an unknown start, the control outputs must be
// known from the second edge after rst_n falls, through reset and after it.
`timescale 1ns/1ps
module rqd_reset_x_tb;
  import rqd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic row_valid = 1'bx;
  logic [63:0] row_data = 'x;
  logic [1:0] row_type = 'x;
  logic row_last = 1'bx;
  logic row_credit;
  logic out_valid;
  logic [63:0] out_data;
  logic out_first;
  logic out_last;
  logic out_ready = 1'bx;
  logic [BUS_W-1:0] pbus_in = 'x;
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

  always #0.4445 clk = ~clk;

  int errors = 0;
  bit checking = 1'b0;
  int credits = 0;

  // control outputs
  always @(posedge clk) begin
    if (checking) begin
      if ((^{row_credit, out_valid, out_first, out_last}) === 1'bx) begin
        errors++;
        if (errors <= 5)
          $display("ERROR %0t: row_credit %b out_valid %b out_first %b out_last %b",
                   $time, row_credit, out_valid, out_first, out_last);
      end
      if (row_credit === 1'b1)
        credits++;
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    checking = 1'b1;

    // inputs stay unknown through the reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    row_valid = 1'b0;
    out_ready = 1'b0;
    repeat (40) @(negedge clk);

    // the consumer toggles out_ready with nothing to take
    repeat (200) begin
      @(negedge clk);
      out_ready = $urandom_range(0, 1);
    end

    if (credits != ROW_CREDITS) begin
      errors++;
      $display("ERROR %0d credits after reset, expected %0d", credits, ROW_CREDITS);
    end
    if (errors == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
