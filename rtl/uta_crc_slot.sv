// CRC-32 update of one stream slot.
// The slot's bytes end on the last byte of the block, with zeros ahead of them,
// and the start state goes into the four bytes just ahead of the first data
// byte. The CRC of that block from a zero state is the CRC of the data from the
// start state, whatever the byte count. States enter and leave taken back over
// four zero bytes, so the unwinding matrix is folded into the tree rows and
// stays out of the one-cycle loop.
module uta_crc_slot
  import uta_pkg::*;
#(
  parameter int FIELD_BYTES = 32,
  parameter int LATE_BYTES = 24
) (
  input  logic [31:0]              start,
  input  logic [31:0]              start_long,
  input  logic [FIELD_BYTES-1:0]   start_select,
  input  logic [31:0]              late_start,
  input  logic [31:0]              late_start_long,
  input  logic [LATE_BYTES-1:0]    late_select,
  input  logic [8*FIELD_BYTES-1:0] data,
  output logic [31:0]              state
);

  localparam int BLOCK_BYTES = FIELD_BYTES + 4;

  // Rows of the CRC of the block from a zero state, byte 0 first, then taken back over four zero bytes
  function automatic logic [31:0][8*BLOCK_BYTES-1:0] block_rows();
    logic [31:0][8*BLOCK_BYTES-1:0] rows;
    logic [31:0][8*BLOCK_BYTES-1:0] unwound;
    logic [31:0] column;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      column = 32'd1 << bit_index;
      for (int byte_index = BLOCK_BYTES - 1; byte_index >= 0; byte_index--) begin
        for (int step = 0; step < 8; step++) begin
          column = crc32_shift(column);
        end
        for (int out = 0; out < 32; out++) begin
          rows[out][8*byte_index+bit_index] = column[out];
        end
      end
    end
    for (int out = 0; out < 32; out++) begin
      unwound[out] = '0;
    end
    for (int in = 0; in < 32; in++) begin
      column = crc32_unwind(32'd1 << in);
      for (int out = 0; out < 32; out++) begin
        if (column[out]) begin
          unwound[out] = unwound[out] ^ rows[in];
        end
      end
    end
    return unwound;
  endfunction

  localparam logic [31:0][8*BLOCK_BYTES-1:0] BLOCK_ROWS = block_rows();

  logic [8*BLOCK_BYTES-1:0] block;

  // Select bit k - 1 is set for a count of k bytes. Of the starts, at most one is selected, and the
  // bytes ahead of the data are zero, so all can be ORed in. Each start comes in two copies, one for
  // short slots and one for long ones, to halve its fanout. The late start only comes with counts up
  // to LATE_BYTES.
  always_comb begin
    block = {data, 32'd0};
    for (int bytes = 1; bytes <= FIELD_BYTES; bytes++) begin
      block[8*(FIELD_BYTES-bytes) +: 32] = block[8*(FIELD_BYTES-bytes) +: 32]
                                         | ((bytes <= 16 ? start : start_long) & {32{start_select[bytes-1]}});
    end
    for (int bytes = 1; bytes <= LATE_BYTES; bytes++) begin
      block[8*(FIELD_BYTES-bytes) +: 32] = block[8*(FIELD_BYTES-bytes) +: 32]
                                         | ((bytes <= 12 ? late_start : late_start_long) & {32{late_select[bytes-1]}});
    end

    for (int out = 0; out < 32; out++) begin
      state[out] = ^(block & BLOCK_ROWS[out]);
    end
  end

endmodule
