// Shared sizes and counter indices of the analyzer
package uta_pkg;

  localparam int DESKEW_DEPTH = 12;
  localparam int GRANT_QUEUE_DEPTH = DESKEW_DEPTH + 4;

  // Event counters
  localparam int COUNTERS = 13;
  localparam int CNT_RECORDS = 0;
  localparam int CNT_HDR_ERROR = 1;
  localparam int CNT_DROP_LATE = 2;
  localparam int CNT_DROP_RANGE = 3;
  localparam int CNT_DROP_SWEEP = 4;
  localparam int CNT_DROP_RECORD = 5;
  localparam int CNT_GRANTS = 6;
  localparam int CNT_GRANT_REPLACED = 7;
  localparam int CNT_GRANT_RANGE = 8;
  localparam int CNT_GRANT_OVERFLOW = 9;
  localparam int CNT_FRAMES_GOOD = 10;
  localparam int CNT_FRAMES_BAD = 11;
  localparam int CNT_TRUNCATED = 12;

  // CRC-32 of IEEE 802.3, reflected
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // FCS verdict in record word 1
  localparam logic [1:0] VERDICT_NONE = 2'd0;
  localparam logic [1:0] VERDICT_GOOD = 2'd1;
  localparam logic [1:0] VERDICT_BAD = 2'd2;

  // A waiting header becomes recorded or ghost one cycle after M0
  typedef enum logic [1:0] {
    KIND_DROPPED = 2'd0,
    KIND_WAITING = 2'd1,
    KIND_RECORDED = 2'd2,
    KIND_GHOST = 2'd3
  } envelope_kind_t;

  typedef enum logic [1:0] {
    OP_NONE = 2'd0,
    OP_HEADER = 2'd1,
    OP_GRANT = 2'd2,
    OP_INSPECT = 2'd3
  } operation_kind_t;

  // Good in-range header in M0, asking for a context operation
  typedef struct packed {
    logic [8:0] llid;
    logic [13:0] length;
    logic [31:0] stamp;
    logic [30:0] burst_time;
    logic [30:0] end_time;
    logic [1:0] seq;
  } header_request_t;

  // The envelope that carries bytes on a channel in a cycle, and its close
  typedef struct packed {
    logic [4:0] count;
    logic lane;
    logic [8:0] llid;
    envelope_kind_t kind;
    logic [1:0] seq;
    logic first;
    logic close;
    logic truncated;
    logic fe;
    logic [13:0] received;
    logic bonded;
  } stream_envelope_t;

  // An envelope truncated ahead of the cycle's bytes
  typedef struct packed {
    logic close;
    logic [8:0] llid;
    envelope_kind_t kind;
    logic [1:0] seq;
    logic fe;
    logic [13:0] received;
    logic bonded;
  } early_close_t;

  // Header operation as seen by the FCS engine
  typedef struct packed {
    logic valid;
    logic channel;
    logic [1:0] seq;
  } operation_tag_t;

  // Header operation leaving C3
  typedef struct packed {
    logic valid;
    logic channel;
    logic [1:0] seq;
    logic [8:0] llid;
    logic [31:0] lane0;
    logic [31:0] stamp;
    logic early;
    logic overrun;
    logic no_grant;
  } header_result_t;

  // A CRC state made in X0
  typedef struct packed {
    logic valid;
    logic [8:0] llid;
    logic [31:0] state;
  } state_update_t;

  // Newest of this cycle's states for an LLID, as {hit, state}; the updates are in merged order
  function automatic logic [32:0] newest_state(input logic [8:0] llid, input state_update_t [3:0] updates);
    logic [32:0] found;
    found = '0;
    for (int i = 0; i < 4; i++) begin
      if (updates[i].valid && updates[i].llid == llid) begin
        found = {1'b1, updates[i].state};
      end
    end
    return found;
  endfunction

  function automatic logic [31:0] crc32_shift(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ CRC_POLYNOMIAL) : (state >> 1);
  endfunction

  function automatic logic [31:0] crc32_unshift(input logic [31:0] state);
    return state[31] ? (((state ^ CRC_POLYNOMIAL) << 1) | 32'd1) : (state << 1);
  endfunction

  function automatic logic [31:0] crc32_unwind(input logic [31:0] state);
    logic [31:0] seed;
    seed = state;
    for (int step = 0; step < 32; step++) begin
      seed = crc32_unshift(seed);
    end
    return seed;
  endfunction

  // CRC states are stored taken back over four zero bytes, as the FCS engine injects them
  localparam logic [31:0] SEED_INIT = crc32_unwind(CRC_INIT);
  localparam logic [31:0] SEED_RESIDUE = crc32_unwind(CRC_RESIDUE);

endpackage
