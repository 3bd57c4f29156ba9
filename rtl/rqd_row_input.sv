// Row input port. Beats are registered at the port, written into a 16-entry
// buffer behind clock gates, and read by the chain head from the buffer's head.
// A credit goes back one cycle after each beat leaves the buffer, and after
// reset the 16 credits of the empty buffer are returned one a cycle.
module rqd_row_input
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic row_valid,
  input  logic [63:0] row_data,
  input  logic [1:0] row_type,
  input  logic row_last,
  output logic row_credit,

  output logic head_valid,
  output logic [1:0] head_type,
  output logic head_last,
  output logic [63:0] head_data,
  input  logic head_pop
);

  localparam int DEPTH = ROW_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = 2 + 1 + 64;

  // input register
  logic input_valid;
  logic [ENTRY_W-1:0] input_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_entry <= {row_type, row_last, row_data};
  end

  // buffer pointers
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] fill;
  logic write;

  assign write = input_valid && (fill != (POINTER_W+1)'(DEPTH));
  assign head_valid = (fill != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_W+1)'(write) - (POINTER_W+1)'(head_pop);
    end
  end

  // buffer storage
  logic [ENTRY_W-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_W-1:0] entry;

    rqd_clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_pointer == POINTER_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= input_entry;
    end

    assign storage[i] = entry;
  end

  assign {head_type, head_last, head_data} = storage[read_pointer];

  // credit return
  localparam int WAIT_W = $clog2(CREDIT_DELAY);

  // The synchronizer's release and the reset register take the first 2 of the
  // CREDIT_DELAY cycles, so the first credit is sampled on the 11th rising edge
  // after rst_n rises.
  localparam logic [WAIT_W-1:0] WAIT_END = WAIT_W'(CREDIT_DELAY - 2);

  logic [WAIT_W-1:0] wait_count;
  logic released;
  logic [POINTER_W:0] owed;
  logic [POINTER_W:0] owed_now;
  logic credit;

  assign released = (wait_count == WAIT_END);
  assign owed_now = owed + (POINTER_W+1)'(head_pop);
  assign credit = released && (owed_now != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      owed <= (POINTER_W+1)'(ROW_CREDITS);
      row_credit <= 1'b0;
    end else begin
      if (!released) begin
        wait_count <= wait_count + 1'b1;
      end
      owed <= owed_now - (POINTER_W+1)'(credit);
      row_credit <= credit;
    end
  end

endmodule
