// Output buffer and output register. Data beats of up to 8 symbols wait in a
// 64-entry queue behind clock gates, while the column, sub-block and status of
// each symbol wait in a small frame queue and block status beats in their own
// queue. The output register walks through header, data, trailer and, after
// the last symbol of a flush, the block status, and returns a symbol credit to
// the chain head as each frame's last beat leaves the port.
module rqd_output_buffer
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic header_write,
  input  logic data_write,
  input  logic trailer_write,
  input  logic [COLUMN_W-1:0] column,
  input  logic [7:0] sub_block,
  input  logic [63:0] data,
  input  logic [1:0] status,
  input  logic flush_end,

  input  logic status_write,
  input  logic [63:0] status_beat,

  output logic out_valid,
  output logic [63:0] out_data,
  output logic out_first,
  output logic out_last,
  input  logic out_ready,

  output logic symbol_credit
);

  localparam int FRAMES = SYMBOL_CREDITS;
  localparam int FRAME_W = $clog2(FRAMES);
  localparam int DATA_DEPTH = SYMBOL_CREDITS * SYMBOL_BEATS;
  localparam int DATA_W = $clog2(DATA_DEPTH);
  localparam int BEAT_COUNT_W = $clog2(SYMBOL_BEATS);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_DATA,
    PHASE_TRAILER,
    PHASE_STATUS
  } phase_t;

  phase_t phase;
  logic [BEAT_COUNT_W-1:0] data_count;
  logic load;
  logic available;
  logic take;

  // Pointers carry one wrap bit above the entry index.
  logic [FRAME_W:0] header_pointer;
  logic [FRAME_W:0] trailer_pointer;
  logic [FRAME_W:0] frame_pointer;
  logic [DATA_W:0] data_write_pointer;
  logic [DATA_W:0] data_read_pointer;
  logic [FRAME_W:0] status_write_pointer;
  logic [FRAME_W:0] status_read_pointer;

  // frame queue
  logic [COLUMN_W-1:0] frame_column [FRAMES];
  logic [7:0] frame_sub_block [FRAMES];
  logic [1:0] frame_status [FRAMES];
  logic frame_flush_end [FRAMES];

  always_ff @(posedge clk) begin
    if (header_write) begin
      frame_column[header_pointer[FRAME_W-1:0]] <= column;
      frame_sub_block[header_pointer[FRAME_W-1:0]] <= sub_block;
    end
    if (trailer_write) begin
      frame_status[trailer_pointer[FRAME_W-1:0]] <= status;
      frame_flush_end[trailer_pointer[FRAME_W-1:0]] <= flush_end;
    end
  end

  // data queue
  logic [63:0] data_storage [DATA_DEPTH];

  for (genvar i = 0; i < DATA_DEPTH; i++) begin : g_data
    logic entry_clk;
    logic [63:0] entry;

    rqd_clock_gate u_gate (
      .clk(clk),
      .enable(data_write && (data_write_pointer[DATA_W-1:0] == DATA_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= data;
    end

    assign data_storage[i] = entry;
  end

  // The read side selects its word with a one-hot copy of the read pointer.
  // Decoding the binary pointer put a 4,096-load select tree ahead of the
  // output register, which missed the period at the slow corner.
  logic [DATA_DEPTH-1:0] data_read_select;
  logic [63:0] data_word;

  always_comb begin
    data_word = '0;
    for (int i = 0; i < DATA_DEPTH; i++) begin
      data_word = data_word | (data_storage[i] & {64{data_read_select[i]}});
    end
  end

  // status queue
  logic [63:0] status_storage [FRAMES];

  for (genvar i = 0; i < FRAMES; i++) begin : g_status
    logic entry_clk;
    logic [63:0] entry;

    rqd_clock_gate u_gate (
      .clk(clk),
      .enable(status_write && (status_write_pointer[FRAME_W-1:0] == FRAME_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= status_beat;
    end

    assign status_storage[i] = entry;
  end

  // next beat for the output register
  logic [FRAME_W-1:0] frame_index;
  logic [63:0] next_data;
  logic next_first;
  logic next_last;
  logic next_credit;

  assign frame_index = frame_pointer[FRAME_W-1:0];
  assign load = !out_valid || out_ready;

  always_comb begin
    available = 1'b0;
    next_data = '0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_credit = 1'b0;

    case (phase)
      PHASE_HEADER: begin
        available = (header_pointer != frame_pointer);
        next_data[63:60] = CODE_HEADER;
        next_data[15:8] = frame_sub_block[frame_index];
        next_data[COLUMN_W-1:0] = frame_column[frame_index];
        next_first = 1'b1;
      end
      PHASE_DATA: begin
        available = (data_write_pointer != data_read_pointer);
        next_data = data_word;
      end
      PHASE_TRAILER: begin
        available = (trailer_pointer != frame_pointer);
        next_data[63:60] = CODE_TRAILER;
        next_data[17:16] = frame_status[frame_index];
        next_data[15:8] = frame_sub_block[frame_index];
        next_data[COLUMN_W-1:0] = frame_column[frame_index];
        next_last = 1'b1;
        next_credit = !frame_flush_end[frame_index];
      end
      default: begin
        available = (status_write_pointer != status_read_pointer);
        next_data = status_storage[status_read_pointer[FRAME_W-1:0]];
        next_first = 1'b1;
        next_last = 1'b1;
        next_credit = 1'b1;
      end
    endcase
  end

  assign take = load && available;

  // queue pointers and reader phase
  logic out_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pointer <= '0;
      trailer_pointer <= '0;
      frame_pointer <= '0;
      data_write_pointer <= '0;
      data_read_pointer <= '0;
      data_read_select <= DATA_DEPTH'(1);
      status_write_pointer <= '0;
      status_read_pointer <= '0;
      phase <= PHASE_HEADER;
      data_count <= '0;
    end else begin
      if (header_write) begin
        header_pointer <= header_pointer + 1'b1;
      end
      if (trailer_write) begin
        trailer_pointer <= trailer_pointer + 1'b1;
      end
      if (data_write) begin
        data_write_pointer <= data_write_pointer + 1'b1;
      end
      if (status_write) begin
        status_write_pointer <= status_write_pointer + 1'b1;
      end

      if (take) begin
        case (phase)
          PHASE_HEADER: begin
            phase <= PHASE_DATA;
          end
          PHASE_DATA: begin
            data_read_pointer <= data_read_pointer + 1'b1;
            data_read_select <= {data_read_select[DATA_DEPTH-2:0], data_read_select[DATA_DEPTH-1]};
            data_count <= data_count + 1'b1;
            if (data_count == '1) begin
              phase <= PHASE_TRAILER;
            end
          end
          PHASE_TRAILER: begin
            frame_pointer <= frame_pointer + 1'b1;
            if (frame_flush_end[frame_index]) begin
              phase <= PHASE_STATUS;
            end else begin
              phase <= PHASE_HEADER;
            end
          end
          default: begin
            status_read_pointer <= status_read_pointer + 1'b1;
            phase <= PHASE_HEADER;
          end
        endcase
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_credit <= 1'b0;
      symbol_credit <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= available;
        out_first <= next_first && available;
        out_last <= next_last && available;
        out_credit <= next_credit && available;
      end
      symbol_credit <= out_valid && out_ready && out_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= next_data;
    end
  end

endmodule
