// Channel front end.
// Each word is registered at the pins with its gate_time stamp (F0), its marked
// lanes get the header check (F1), and it is written into the deskew FIFO. F2
// reads the FIFO at the active delay, or takes F1 directly at delay 0. A new
// delay or enable is taken over only while no valid word is anywhere in F0, F1,
// F2 or the FIFO, so a change never repeats or skips a word.
module uta_frontend
  import uta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  input  logic         ch_burst,
  input  logic [1:0]   ch_eh,
  input  logic [31:0]  gate_time,
  input  logic [7:0]   cycle,
  input  logic         enable_request,
  input  logic [3:0]   delay_request,
  output logic         enable_active,
  output logic [3:0]   delay_active,
  output logic         request_pending,
  output logic         word_valid,
  output logic         word_burst,
  output logic [1:0]   word_header,
  output logic [1:0]   word_good,
  output logic         word_empty,
  output logic [127:0] word_data,
  output logic [31:0]  word_stamp,
  output logic [7:0]   word_arrival
);

  typedef struct packed {
    logic burst;
    logic [1:0] header;
    logic [1:0] good;
    logic empty;
    logic [31:0] stamp;
    logic [127:0] data;
  } entry_t;

  // HCS rows: CRC-8 (x^8 + x^2 + x + 1), zero start, bits 55 down to 0
  function automatic logic [7:0][55:0] hcs_rows();
    logic [7:0][55:0] rows;
    logic [7:0] crc;
    logic feedback;
    rows = '0;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      crc = '0;
      for (int step = 55; step >= 0; step--) begin
        feedback = crc[7] ^ (step == bit_index);
        crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      for (int out = 0; out < 8; out++) begin
        rows[out][bit_index] = crc[out];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][55:0] HCS_ROWS = hcs_rows();
  localparam int POINTER_BITS = $clog2(DESKEW_DEPTH);

  // F0 input registers
  logic         f0_valid;
  logic         f0_burst;
  logic [1:0]   f0_header;
  logic [127:0] f0_data;
  logic [31:0]  f0_stamp;
  logic         f0_clk;
  logic         f0_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= ch_valid;
    end
  end

  uta_clock_gate u_gate_f0 (.clk(clk), .enable(ch_valid), .test_enable(scan_en), .gclk(f0_clk));

  always_ff @(posedge f0_clk) begin
    f0_burst <= ch_burst;
    f0_header <= ch_eh;
    f0_data <= ch_data;
    f0_stamp <= gate_time;
  end

  // A disabled channel treats the word in F0 as not valid
  assign f0_live = f0_valid & enable_active;

  // F1 header check
  logic         f1_valid;
  logic         f1_burst;
  logic [1:0]   f1_header;
  logic [127:0] f1_data;
  logic [31:0]  f1_stamp;
  logic         f1_clk;
  logic [1:0]   f1_good;
  logic         f1_empty;
  entry_t       f1_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_live;
    end
  end

  uta_clock_gate u_gate_f1 (.clk(clk), .enable(f0_live), .test_enable(scan_en), .gclk(f1_clk));

  always_ff @(posedge f1_clk) begin
    f1_burst <= f0_burst;
    f1_header <= f0_header;
    f1_data <= f0_data;
    f1_stamp <= f0_stamp;
  end

  always_comb begin
    logic [1:0] hcs_ok;
    logic [1:0] length_ok;
    logic [7:0] hcs;
    for (int lane = 0; lane < 2; lane++) begin
      for (int out = 0; out < 8; out++) begin
        hcs[out] = ^(f1_data[64*lane +: 56] & HCS_ROWS[out]);
      end
      hcs_ok[lane] = (hcs == f1_data[64*lane+56 +: 8]);
      length_ok[lane] = |f1_data[64*lane+16 +: 14];
    end

    // A header in lane 0 next to another header has no room for a byte. It is still marked when
    // it is otherwise good, because its envelope counts as discarded.
    f1_good[0] = f1_header[0] & hcs_ok[0] & length_ok[0] & ~f1_header[1];
    f1_good[1] = f1_header[1] & hcs_ok[1] & length_ok[1];
    f1_empty = f1_header[0] & hcs_ok[0] & length_ok[0] & f1_header[1];
  end

  assign f1_entry = '{burst: f1_burst, header: f1_header, good: f1_good, empty: f1_empty, stamp: f1_stamp,
                      data: f1_data};

  // Deskew FIFO, written every cycle in ring order
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0]              delay_next;
  logic [DESKEW_DEPTH-1:0] entry_valid;
  entry_t                  entry [DESKEW_DEPTH];

  assign write_pointer_next = (write_pointer == POINTER_BITS'(DESKEW_DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  for (genvar index = 0; index < DESKEW_DEPTH; index++) begin : g_entry
    logic   entry_clk;
    logic   entry_load;
    logic   stored_valid;
    entry_t stored;

    // An idle entry is rewritten only to clear its valid bit. The gate stays open during reset, so that
    // the reset also acts where the reset line never falls (a reset held from power-up).
    assign entry_load = ((write_pointer == POINTER_BITS'(index)) & (f1_valid | entry_valid[index])) | ~rst_n;

    uta_clock_gate u_gate (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gclk(entry_clk));

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= f1_valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      stored <= f1_entry;
    end

    assign entry_valid[index] = stored_valid;
    assign entry[index] = stored;
  end

  // Delay d reads the entry written d cycles ago; at the full depth that is the one overwritten now.
  // The read pointer is found a cycle ahead, from the next write pointer and the delay in force then.
  logic [4:0] read_index;

  assign read_index = 5'(write_pointer_next) + 5'(DESKEW_DEPTH) - 5'(delay_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_index >= 5'(DESKEW_DEPTH)) begin
      read_pointer <= POINTER_BITS'(read_index - 5'(DESKEW_DEPTH));
    end else begin
      read_pointer <= POINTER_BITS'(read_index);
    end
  end

  // F2 output register
  logic   f2_source_valid;
  entry_t f2_source;
  logic   f2_clk;
  entry_t f2_entry;

  always_comb begin
    if (delay_active == '0) begin
      f2_source_valid = f1_valid;
      f2_source = f1_entry;
    end else begin
      f2_source_valid = entry_valid[read_pointer];
      f2_source = entry[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= f2_source_valid;
    end
  end

  uta_clock_gate u_gate_f2 (.clk(clk), .enable(f2_source_valid), .test_enable(scan_en), .gclk(f2_clk));

  // The word's own F0 cycle, for the grant search
  always_ff @(posedge f2_clk) begin
    f2_entry <= f2_source;
    word_arrival <= cycle - 8'd1 - 8'(delay_active);
  end

  assign word_burst = f2_entry.burst;
  assign word_header = f2_entry.header;
  assign word_good = f2_entry.good;
  assign word_empty = f2_entry.empty;
  assign word_stamp = f2_entry.stamp;
  assign word_data = f2_entry.data;

  // Delay and enable changes
  logic idle;
  logic active_clk;

  assign idle = ~f0_live & ~f1_valid & ~word_valid & ~|entry_valid;
  assign request_pending = (enable_request != enable_active) | (delay_request != delay_active);
  assign delay_next = (idle & request_pending) ? delay_request : delay_active;

  uta_clock_gate u_gate_active (
    .clk(clk), .enable((idle & request_pending) | ~rst_n), .test_enable(scan_en), .gclk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_active <= 1'b1;
      delay_active <= '0;
    end else begin
      enable_active <= enable_request;
      delay_active <= delay_request;
    end
  end

endmodule
