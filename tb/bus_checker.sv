// Passing bus driver and checker of the testbench
module bus_checker (
  input  logic         clk,
  input  int           cycle,
  output logic [575:0] pbus_in,
  input  logic [575:0] pbus_out
);
  import rqd_pkg::*;

  localparam int DELAY = 4;

  logic [BUS_W-1:0] history[DELAY];
  int filled = 0;
  int compared = 0;
  int errors = 0;

  function automatic logic [BUS_W-1:0] random_word();
    logic [BUS_W-1:0] word;
    for (int i = 0; i < BUS_W / 32; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d bus: %s", cycle, message);
  endfunction

  initial begin
    pbus_in = random_word();
    for (int i = 0; i < DELAY; i++)
      history[i] = '0;
  end

  // The bus runs through reset too, so it is checked in every cycle once
  // four input words have gone in.
  always @(posedge clk) begin
    if (filled >= DELAY) begin
      logic [BUS_W-1:0] wrong;
      wrong = pbus_out ^ history[DELAY-1];
      if (wrong !== '0) begin
        int lowest;
        lowest = -1;
        for (int i = BUS_W - 1; i >= 0; i--)
          if (wrong[i] !== 1'b0)
            lowest = i;
        fail($sformatf("pbus_out differs from pbus_in of %0d cycles before in %0d bits, lowest bit %0d (tile row %0d)",
                       DELAY, $countones(wrong), lowest, lowest / BUS_SLICE_W));
      end
      compared++;
    end

    for (int i = DELAY - 1; i > 0; i--)
      history[i] = history[i-1];
    history[0] = pbus_in;
    if (filled < DELAY)
      filled++;

    pbus_in <= random_word();
  end

endmodule
