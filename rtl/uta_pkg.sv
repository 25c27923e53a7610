// Shared sizes and counter indices of the analyzer
package uta_pkg;

  localparam int DESKEW_DEPTH = 8;
  localparam int GRANT_QUEUE_DEPTH = DESKEW_DEPTH + 4;
  // Cycles a context inspection waits before it takes the next slot ahead of every other operation
  localparam int INSPECT_WAIT = 4;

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

  // A CRC state made in X0: a restart, or the result of slot A or slot B
  typedef struct packed {
    logic valid;
    logic [8:0] llid;
    logic restart;
    logic slot_b;
  } state_update_t;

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

  // The updates of an LLID among this cycle's. They can be found a cycle early, from the updates that
  // M3 prepares, where the LLID is known a cycle early too.
  function automatic logic [3:0] update_match(input logic [8:0] llid, input state_update_t [3:0] updates);
    logic [3:0] match;
    for (int i = 0; i < 4; i++) begin
      match[i] = updates[i].valid && (updates[i].llid == llid);
    end
    return match;
  endfunction

  // The newest of this cycle's states for an LLID, one-hot as {restart, slot B, slot A}, or none. The
  // updates are in merged order.
  function automatic logic [2:0] newest_of(input logic [3:0] match, input state_update_t [3:0] updates);
    logic [2:0] take;
    take = '0;
    for (int i = 0; i < 4; i++) begin
      if (match[i]) begin
        take = updates[i].restart ? 3'b100 : (updates[i].slot_b ? 3'b010 : 3'b001);
      end
    end
    return take;
  endfunction

  function automatic logic [2:0] newest_take(input logic [8:0] llid, input state_update_t [3:0] updates);
    return newest_of(update_match(llid, updates), updates);
  endfunction

  // The state taken, or the holder's other value. The slot results come last in the cycle, so they
  // are kept to one AND-OR level here.
  function automatic logic [31:0] newest_or(input logic [2:0] take, input logic [31:0] crc_a, input logic [31:0] crc_b,
                                            input logic [31:0] other);
    return ({32{take[0]}} & crc_a) | ({32{take[1]}} & crc_b) | ({32{take[2]}} & SEED_INIT) | ({32{take == '0}} & other);
  endfunction

endpackage
