// FCS engine.
// X0 updates the CRC state of both slots in one cycle. Each slot's start state
// is chosen in M3 and registered, so X0 starts straight from a register, or
// from C2's lane 0 for an operation that is still reading its context. Every
// holder of a CRC state takes each newer state of its LLID as X0 makes it.
// Closes leave their state in the lane-0 write buffer or set the LLID's restart
// flag and update its skip flag, and X2 sends their record requests in order.
module uta_fcs
  import uta_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [255:0]           slot_a_data,
  input  logic [5:0]             slot_a_count,
  input  logic [127:0]           slot_b_data,
  input  logic [4:0]             slot_b_count,
  input  logic                   slot_bonded,
  input  stream_envelope_t [1:0] stream,
  input  early_close_t [1:0]     early_close,
  input  logic [3:0][8:0]        lookahead_llid,
  input  logic [2:0]             lookahead_restart,
  input  operation_tag_t         c1_tag,
  input  operation_tag_t         c2_tag,
  input  logic [8:0]             c2_llid,
  input  logic [31:0]            c2_lane0,
  input  logic [2:0][31:0]       c2_lane0_start,
  output logic [2:0]             c2_lane0_load,
  input  header_result_t         result,
  input  logic                   lookup_valid,
  input  logic [8:0]             lookup_llid,
  output logic                   override_valid,
  output logic [31:0]            override_state,
  input  logic [8:0]             restart_llid,
  output logic                   restart_flag,
  output state_update_t [3:0]    updates,
  output state_update_t [3:0]    updates_next,
  output logic [31:0]            crc_a,
  output logic [31:0]            crc_b,
  output logic [1:0]             lane0_write,
  output logic [1:0][7:0]        lane0_write_row,
  output logic [1:0][31:0]       lane0_write_data,
  output logic [3:0]             request_valid,
  output logic [31:0]            request_word0 [4],
  output logic [31:0]            request_word1 [4],
  output logic [2:0]             frames_good_count,
  output logic [2:0]             frames_bad_count,
  output logic [2:0]             truncated_count
);

  typedef enum logic [1:0] {
    SOURCE_RUNNING = 2'd0,
    SOURCE_PENDING = 2'd1,
    SOURCE_C2 = 2'd2,
    SOURCE_C3 = 2'd3
  } source_t;

  typedef enum logic [1:0] {
    FROM_RUNNING0 = 2'd0,
    FROM_RUNNING1 = 2'd1,
    FROM_SLOT_A = 2'd2,
    FROM_SLOT_B = 2'd3
  } state_source_t;

  typedef struct packed {
    logic record;
    logic truncated;
    logic [8:0] llid;
    logic [13:0] received;
    logic bonded;
    logic [1:0] seq;
  } record_t;

  typedef struct packed {
    logic [31:0] stamp;
    logic early;
    logic overrun;
    logic no_grant;
  } verdict_entry_t;

  typedef struct packed {
    logic close;
    envelope_kind_t kind;
    logic [8:0] llid;
    logic fe;
    logic truncated;
    logic [13:0] received;
    logic bonded;
    logic [1:0] seq;
    logic ghost_bytes;
  } close_port_t;

  function automatic logic restarts(input logic close, input logic fe, input envelope_kind_t kind);
    return close && fe && (kind inside {KIND_RECORDED, KIND_GHOST});
  endfunction

  // Running and pending states of each channel
  logic [1:0]       running_valid;
  logic [1:0][8:0]  running_llid;
  logic [1:0][31:0] running_state;
  logic [1:0][31:0] pending_state;

  // Start sources and the LLID relations of the closes, found while the slots are in M3
  source_t [1:0]    source;
  logic [1:0]       restart_first;
  logic [3:0][3:0]  same_next;
  logic [3:0][8:0]  next_llid;
  logic [3:0]       skip_next;
  logic [1:0][31:0] start_next;
  logic [1:0][3:0]  start_match;
  logic [1:0]       use_c2;
  logic [31:0]      a_select;
  logic [23:0]      a_late_select;
  logic [15:0]      b_select;
  logic [7:0]       b_late_select;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      if (!stream[channel].first) begin
        source[channel] = SOURCE_RUNNING;
      end else if (c2_tag.valid && c2_tag.channel == channel[0] && c2_tag.seq == stream[channel].seq) begin
        source[channel] = SOURCE_C3;
      end else if (c1_tag.valid && c1_tag.channel == channel[0] && c1_tag.seq == stream[channel].seq) begin
        source[channel] = SOURCE_C2;
      end else begin
        source[channel] = SOURCE_PENDING;
      end
    end

    for (int port = 0; port < 4; port++) begin
      next_llid[port] = port[0] ? stream[port / 2].llid : early_close[port / 2].llid;
    end
    for (int port = 0; port < 4; port++) begin
      for (int other = 0; other < 4; other++) begin
        same_next[port][other] = next_llid[port] == next_llid[other];
      end
    end

  end

  // Restarts ahead of each channel's bytes in the same cycle, found while the slots are in M2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_first <= '0;
    end else begin
      restart_first[0] <= lookahead_restart[0] & (lookahead_llid[0] == lookahead_llid[1]);
      restart_first[1] <= (lookahead_restart[0] & (lookahead_llid[0] == lookahead_llid[3]))
                        | (lookahead_restart[1] & (lookahead_llid[1] == lookahead_llid[3]))
                        | (lookahead_restart[2] & (lookahead_llid[2] == lookahead_llid[3]));
    end
  end

  // Start state for X0. Each holder's next value is taken here: the newest state of the LLID made in
  // this cycle, or else what the holder keeps. Only C2's lane 0 comes too late, because the context
  // read lands in it at the end of this cycle, so X0 takes that register itself.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [2:0] take;
      logic [31:0] held;
      take = restart_first[channel] ? 3'b100 : newest_of(start_match[channel], updates);
      case (source[channel])
        SOURCE_RUNNING: held = running_state[channel];
        SOURCE_PENDING: held = (result.valid && result.channel == channel[0]) ? result.lane0 : pending_state[channel];
        default: held = c2_lane0;
      endcase
      use_c2[channel] = (source[channel] == SOURCE_C2) & ~restart_first[channel];
      start_next[channel] = newest_or(take, crc_a, crc_b, held);
    end
  end

  // One-hot window selects of the slots, one set for each start register. An operation is still in C1
  // here only when its header waited a cycle and its first EQ is in lane 1 of the header word, so
  // those bytes number 8 at most, or 24 with channel 1's bytes bonded on. The late start needs no
  // wider windows, which keeps its fanout down.
  always_comb begin
    for (int bytes = 1; bytes <= 32; bytes++) begin
      a_select[bytes-1] = (32'(slot_a_count) == bytes) & ~use_c2[0];
    end
    for (int bytes = 1; bytes <= 24; bytes++) begin
      a_late_select[bytes-1] = (32'(slot_a_count) == bytes) & use_c2[0];
    end
    for (int bytes = 1; bytes <= 16; bytes++) begin
      b_select[bytes-1] = (32'(slot_b_count) == bytes) & ~use_c2[1];
    end
    for (int bytes = 1; bytes <= 8; bytes++) begin
      b_late_select[bytes-1] = (32'(slot_b_count) == bytes) & use_c2[1];
    end
  end

  // C2's lane 0 is copied for the late starts: slot A up to 12 bytes, slot A above, and slot B
  assign c2_lane0_load = {use_c2[1], use_c2[0] & (slot_a_count > 6'd12), use_c2[0] & (slot_a_count <= 6'd12)};

  // X0 registers
  stream_envelope_t [1:0] x0_stream;
  early_close_t [1:0]     x0_early;
  logic                   x0_bonded;
  logic [3:0][3:0]        x0_same;
  logic [3:0]             x0_skip;
  logic [255:0]           x0_a_data;
  logic [127:0]           x0_b_data;
  logic [31:0]            x0_a_start;
  logic [31:0]            x0_a_start_long;
  logic [31:0]            x0_b_start;
  logic [31:0]            x0_a_select;
  logic [23:0]            x0_a_late_select;
  logic [15:0]            x0_b_select;
  logic [7:0]             x0_b_late_select;
  logic                   x0_a_clk;
  logic                   x0_a_long_clk;
  logic                   x0_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_stream <= '0;
      x0_early <= '0;
      x0_bonded <= 1'b0;
      x0_same <= '0;
      x0_skip <= '0;
    end else begin
      x0_stream <= stream;
      x0_early <= early_close;
      x0_bonded <= slot_bonded;
      x0_same <= same_next;
      x0_skip <= skip_next;
    end
  end

  uta_clock_gate u_gate_x0_a (.clk(clk), .enable(slot_a_count != '0), .test_enable(scan_en), .gclk(x0_a_clk));
  uta_clock_gate u_gate_x0_b (.clk(clk), .enable(slot_b_count != '0), .test_enable(scan_en), .gclk(x0_b_clk));

  always_ff @(posedge x0_a_clk) begin
    x0_a_data <= slot_a_data;
    x0_a_start <= start_next[0];
    x0_a_select <= a_select;
    x0_a_late_select <= a_late_select;
  end

  // Copy of slot A's start for counts above 16, on its own gate
  uta_clock_gate u_gate_x0_a_long (
    .clk(clk), .enable(slot_a_count > 6'd16), .test_enable(scan_en), .gclk(x0_a_long_clk)
  );

  always_ff @(posedge x0_a_long_clk) begin
    x0_a_start_long <= start_next[0];
  end

  always_ff @(posedge x0_b_clk) begin
    x0_b_data <= slot_b_data;
    x0_b_start <= start_next[1];
    x0_b_select <= b_select;
    x0_b_late_select <= b_late_select;
  end

  // X0 CRC update. States stay in the slots' unwound form everywhere, lane 0 included.
  uta_crc_slot #(.FIELD_BYTES(32), .LATE_BYTES(24)) u_slot_a (
    .start(x0_a_start), .start_long(x0_a_start_long), .start_select(x0_a_select), .late_start(c2_lane0_start[0]),
    .late_start_long(c2_lane0_start[1]), .late_select(x0_a_late_select), .data(x0_a_data), .state(crc_a)
  );

  uta_crc_slot #(.FIELD_BYTES(16), .LATE_BYTES(8)) u_slot_b (
    .start(x0_b_start), .start_long(x0_b_start), .start_select(x0_b_select), .late_start(c2_lane0_start[2]),
    .late_start_long(c2_lane0_start[2]), .late_select(x0_b_late_select), .data(x0_b_data), .state(crc_b)
  );

  // Closes of a cycle in merged order: channel 0 truncated ahead, channel 0 stream, then channel 1.
  // They carry the LLIDs of the four updates, in the same order.
  function automatic close_port_t [3:0] close_ports(input stream_envelope_t [1:0] slots, input early_close_t [1:0] early);
    close_port_t [3:0] ports;
    for (int channel = 0; channel < 2; channel++) begin
      ports[2*channel] = '{close: early[channel].close, kind: early[channel].kind, llid: early[channel].llid,
                           fe: early[channel].fe, truncated: 1'b1, received: early[channel].received,
                           bonded: early[channel].bonded, seq: early[channel].seq, ghost_bytes: 1'b0};
      ports[2*channel+1] = '{close: slots[channel].close, kind: slots[channel].kind, llid: slots[channel].llid,
                             fe: slots[channel].fe, truncated: slots[channel].truncated,
                             received: slots[channel].received, bonded: slots[channel].bonded,
                             seq: slots[channel].seq,
                             ghost_bytes: (slots[channel].count != '0) && (slots[channel].kind == KIND_GHOST)};
    end
    return ports;
  endfunction

  // States that X0 will make, and the write-back and flag updates of each close. All of it follows
  // from M3's registers, so it is decided here and X0 takes it from registers.
  close_port_t [3:0]   next_port;
  logic [3:0]          write_next;
  logic [3:0]          restart_next;
  state_source_t [3:0] write_source_next;
  logic [3:0]          skip_set_next;
  logic [3:0]          skip_clear_next;
  logic [3:0]          skip_update_next;

  always_comb begin
    logic [1:0] recorded;
    logic [1:0] frame_end;
    logic [1:0] early_restart;
    logic [3:0] affects;
    logic [3:0] acts;
    logic [3:0] final_restart;

    next_port = close_ports(stream, early_close);
    for (int channel = 0; channel < 2; channel++) begin
      recorded[channel] = (stream[channel].count != '0) & (stream[channel].kind == KIND_RECORDED);
      frame_end[channel] = restarts(stream[channel].close, stream[channel].fe, stream[channel].kind);
      early_restart[channel] = restarts(early_close[channel].close, early_close[channel].fe, early_close[channel].kind);
    end

    updates_next[0] = '{valid: early_restart[0], llid: early_close[0].llid, restart: 1'b1, slot_b: 1'b0};
    updates_next[1] = '{valid: (recorded[0] & ~slot_bonded) | frame_end[0], llid: stream[0].llid,
                        restart: frame_end[0], slot_b: 1'b0};
    updates_next[2] = '{valid: early_restart[1], llid: early_close[1].llid, restart: 1'b1, slot_b: 1'b0};
    updates_next[3] = '{valid: recorded[1] | frame_end[1], llid: stream[1].llid, restart: frame_end[1],
                        slot_b: ~slot_bonded};

    for (int port = 0; port < 4; port++) begin
      affects[port] = next_port[port].close && (next_port[port].kind inside {KIND_RECORDED, KIND_GHOST});
      acts[port] = affects[port]
                 && (next_port[port].fe || (next_port[port].kind == KIND_RECORDED && next_port[port].received != '0));

      // The LLID's state at the end of the cycle: a restart, a slot result, or, for an envelope
      // truncated without new bytes, its own running state
      write_source_next[port] = (port < 2) ? FROM_RUNNING0 : FROM_RUNNING1;
      final_restart[port] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        if (updates_next[index].valid && same_next[port][index]) begin
          final_restart[port] = updates_next[index].restart;
          write_source_next[port] = (index == 3 && !slot_bonded) ? FROM_SLOT_B : FROM_SLOT_A;
        end
      end

      // Discarded bytes set skip where they pass, ahead of their own close
      skip_set_next[port] = (affects[port] && !next_port[port].fe
                             && (next_port[port].kind == KIND_GHOST || next_port[port].truncated))
                          || (next_port[port].ghost_bytes && !(next_port[port].close && next_port[port].fe));
      skip_clear_next[port] = affects[port] && next_port[port].fe;
      skip_update_next[port] = skip_set_next[port] | skip_clear_next[port];
    end

    // One write-back and one skip update per LLID and cycle, from its last close
    for (int port = 0; port < 4; port++) begin
      for (int later = port + 1; later < 4; later++) begin
        if (same_next[port][later]) begin
          if (acts[later]) begin
            acts[port] = 1'b0;
          end
          if (skip_update_next[later]) begin
            skip_update_next[port] = 1'b0;
          end
        end
      end
      write_next[port] = acts[port] & ~final_restart[port];
      restart_next[port] = acts[port] & final_restart[port];
    end
  end

  // X0 copies of the decisions
  logic [3:0]          action_write;
  logic [3:0]          action_restart;
  state_source_t [3:0] action_source;
  logic [3:0]          skip_set;
  logic [3:0]          skip_clear;
  logic [3:0]          skip_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates <= '0;
      action_write <= '0;
      action_restart <= '0;
      skip_set <= '0;
      skip_clear <= '0;
      skip_update <= '0;
    end else begin
      updates <= updates_next;
      action_write <= write_next;
      action_restart <= restart_next;
      skip_set <= skip_set_next;
      skip_clear <= skip_clear_next;
      skip_update <= skip_update_next;
    end
  end

  always_ff @(posedge clk) begin
    action_source <= write_source_next;
  end

  // The write buffer gets its own copy of the closes' LLIDs, loaded only for a write-back or a restart.
  // The shared copy fans out to every LLID compare of X0, and the buffer's match has little time.
  logic [3:0][8:0] action_llid;
  logic            action_clk;

  uta_clock_gate u_gate_action (
    .clk(clk), .enable((write_next | restart_next) != '0), .test_enable(scan_en), .gclk(action_clk)
  );

  always_ff @(posedge action_clk) begin
    for (int index = 0; index < 4; index++) begin
      action_llid[index] <= next_port[index].llid;
    end
  end

  // Each slot's LLID is matched against the updates a cycle ahead, while it is in M2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_match <= '0;
    end else begin
      start_match[0] <= update_match(lookahead_llid[1], updates_next);
      start_match[1] <= update_match(lookahead_llid[3], updates_next);
    end
  end

  // Closes in X0, their records and verdicts
  close_port_t [3:0] x0_port;
  logic [3:0][8:0]   port_llid;
  logic [1:0]        recorded_bytes;
  logic [3:0]        skip_raw;
  logic [3:0]        verdict_check;

  always_comb begin
    logic skip_seen;
    x0_port = close_ports(x0_stream, x0_early);
    for (int index = 0; index < 4; index++) begin
      port_llid[index] = x0_port[index].llid;
    end
    for (int channel = 0; channel < 2; channel++) begin
      recorded_bytes[channel] = (x0_stream[channel].count != '0) & (x0_stream[channel].kind == KIND_RECORDED);
    end

    // A complete close with FE sees the skip flag as the earlier events of the cycle left it
    for (int index = 0; index < 4; index++) begin
      skip_seen = x0_skip[index];
      for (int earlier = 0; earlier < index; earlier++) begin
        if (x0_same[index][earlier]) begin
          if (skip_set[earlier]) begin
            skip_seen = 1'b1;
          end
          if (skip_clear[earlier]) begin
            skip_seen = 1'b0;
          end
        end
      end
      verdict_check[index] = x0_port[index].close && x0_port[index].kind == KIND_RECORDED && !x0_port[index].truncated
                           && x0_port[index].fe && !skip_seen;
    end
  end

  // Skip flags. The flags are read for M2's LLIDs, which keeps the 512-way select out of M3. M3 then
  // applies the updates of the cycle before, which the read missed, and those of this cycle.
  logic [3:0]      m3_skip;
  logic [3:0][8:0] last_skip_llid;
  logic [3:0]      last_skip_set;
  logic [3:0]      last_skip_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m3_skip <= '1;
      last_skip_set <= '0;
      last_skip_clear <= '0;
    end else begin
      m3_skip <= skip_raw;
      last_skip_set <= skip_set;
      last_skip_clear <= skip_clear;
    end
  end

  always_ff @(posedge clk) begin
    last_skip_llid <= port_llid;
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      skip_next[port] = m3_skip[port];
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (last_skip_llid[earlier] == next_llid[port]) begin
          if (last_skip_set[earlier]) begin
            skip_next[port] = 1'b1;
          end
          if (last_skip_clear[earlier]) begin
            skip_next[port] = 1'b0;
          end
        end
      end
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (port_llid[earlier] == next_llid[port]) begin
          if (skip_set[earlier]) begin
            skip_next[port] = 1'b1;
          end
          if (skip_clear[earlier]) begin
            skip_next[port] = 1'b0;
          end
        end
      end
    end
  end

  uta_frame_flags u_flags (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_llid(port_llid),
    .read_llid(lookahead_llid),
    .skip_update(skip_update),
    .skip_value(skip_set),
    .restart_set(action_restart),
    .drain(lane0_write),
    .drain_row(lane0_write_row),
    .skip(skip_raw),
    .restart_llid(restart_llid),
    .restart(restart_flag)
  );

  // X1 copies of the states that the write-backs of X0 carry. The write buffer takes its entries in X0,
  // but their data only from these registers, which keeps it off the end of the CRC trees.
  logic [31:0]          x1_crc_a;
  logic [31:0]          x1_crc_b;
  logic [1:0][31:0]     x1_running;
  state_source_t [3:0]  x1_source;
  logic [3:0][31:0]     write_state;

  always_ff @(posedge clk) begin
    x1_crc_a <= crc_a;
    x1_crc_b <= crc_b;
    x1_source <= action_source;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_x1_running
    logic x1_running_clk;

    uta_clock_gate u_gate (
      .clk(clk), .enable(x0_early[channel].close), .test_enable(scan_en), .gclk(x1_running_clk)
    );

    always_ff @(posedge x1_running_clk) begin
      x1_running[channel] <= running_state[channel];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      case (x1_source[port])
        FROM_RUNNING0: write_state[port] = x1_running[0];
        FROM_RUNNING1: write_state[port] = x1_running[1];
        FROM_SLOT_A: write_state[port] = x1_crc_a;
        default: write_state[port] = x1_crc_b;
      endcase
    end
  end

  logic        buffer_hit;
  logic [31:0] buffer_state;

  uta_lane0_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .closing(x0_port[0].close | x0_port[1].close | x0_port[2].close | x0_port[3].close),
    .action_write(action_write),
    .action_restart(action_restart),
    .action_llid(action_llid),
    .write_state(write_state),
    .lookup_llid(lookup_llid),
    .lookup_hit(buffer_hit),
    .lookup_state(buffer_state),
    .write(lane0_write),
    .write_row(lane0_write_row),
    .write_data(lane0_write_data)
  );

  // Running state: the channel's recorded envelope once its bytes have begun. Gates of banks with a
  // reset stay open during reset, so that the reset also acts where the reset line never falls.
  for (genvar channel = 0; channel < 2; channel++) begin : g_running
    logic [8:0]  llid_next;
    logic [3:0]  match;
    logic [2:0]  take;
    logic        closes;
    logic        load;
    logic        running_clk;
    logic        valid_state;
    logic [8:0]  llid_state;
    logic [31:0] running;

    assign llid_next = recorded_bytes[channel] ? x0_stream[channel].llid : running_llid[channel];
    assign take = newest_of(match, updates);
    assign closes = x0_early[channel].close | x0_stream[channel].close;

    // The LLID is known a cycle ahead, from M3's slot, so the updates are matched then
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        match <= '0;
      end else if ((stream[channel].count != '0) && (stream[channel].kind == KIND_RECORDED)) begin
        match <= update_match(stream[channel].llid, updates_next);
      end else begin
        match <= update_match(llid_next, updates_next);
      end
    end
    assign load = recorded_bytes[channel] | (running_valid[channel] & ((take != '0) | closes)) | ~rst_n;

    uta_clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gclk(running_clk));

    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_state <= 1'b0;
      end else begin
        valid_state <= recorded_bytes[channel] ? ~x0_stream[channel].close : ~closes;
      end
    end

    always_ff @(posedge running_clk) begin
      llid_state <= llid_next;
      running <= newest_or(take, crc_a, crc_b, running);
    end

    assign running_valid[channel] = valid_state;
    assign running_llid[channel] = llid_state;
    assign running_state[channel] = running;
  end

  // Pending start state: the lane 0 of the channel's latest operation after C3. Its LLID is known a
  // cycle ahead, from C2, so the updates are matched then.
  for (genvar channel = 0; channel < 2; channel++) begin : g_pending
    logic        loads;
    logic [8:0]  llid_next;
    logic [3:0]  match;
    logic [2:0]  take;
    logic        pending_clk;
    logic [8:0]  llid_state;
    logic [31:0] pending;

    assign loads = result.valid & (result.channel == channel[0]);
    assign llid_next = loads ? result.llid : llid_state;
    assign take = newest_of(match, updates);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        match <= '0;
      end else begin
        match <= update_match((c2_tag.valid && c2_tag.channel == channel[0]) ? c2_llid : llid_next, updates_next);
      end
    end

    uta_clock_gate u_gate (.clk(clk), .enable(loads | (take != '0)), .test_enable(scan_en), .gclk(pending_clk));

    always_ff @(posedge pending_clk) begin
      llid_state <= llid_next;
      pending <= newest_or(take, crc_a, crc_b, loads ? result.lane0 : pending);
    end

    assign pending_state[channel] = pending;
  end

  // Lane 0 for the operation in C0: states not yet in the macro it reads
  always_comb begin
    logic [2:0] take;
    logic [31:0] held;
    logic held_valid;
    take = newest_take(lookup_llid, updates);
    held_valid = 1'b1;
    if (running_valid[0] && running_llid[0] == lookup_llid) begin
      held = running_state[0];
    end else if (running_valid[1] && running_llid[1] == lookup_llid) begin
      held = running_state[1];
    end else if (buffer_hit) begin
      held = buffer_state;
    end else begin
      held_valid = 1'b0;
      held = '0;
    end
    override_valid = lookup_valid & ((take != '0) | held_valid);
    override_state = newest_or(take, crc_a, crc_b, held);
  end

  // Grant verdicts and header stamps of each channel's last four operations
  verdict_entry_t table_entry [2][4];

  for (genvar channel = 0; channel < 2; channel++) begin : g_table
    for (genvar seq = 0; seq < 4; seq++) begin : g_seq
      logic           table_clk;
      verdict_entry_t stored;

      uta_clock_gate u_gate (
        .clk(clk),
        .enable(result.valid && result.channel == channel[0] && result.seq == seq[1:0]),
        .test_enable(scan_en),
        .gclk(table_clk)
      );

      always_ff @(posedge table_clk) begin
        stored <= '{stamp: result.stamp, early: result.early, overrun: result.overrun, no_grant: result.no_grant};
      end

      assign table_entry[channel][seq] = stored;
    end
  end

  // X1 and X2. The slot results are compared with the residue in X1, off the X0 path.
  record_t [3:0]    x1_record;
  logic [3:0]       x1_check;
  logic             x1_bonded;
  logic [3:0]       x1_good;
  record_t [3:0]    x2_record;
  logic [3:0][1:0]  x2_verdict;

  always_ff @(posedge clk) begin
    x1_bonded <= x0_bonded;
  end

  assign x1_good = {x1_bonded ? (x1_crc_a == SEED_RESIDUE) : (x1_crc_b == SEED_RESIDUE), 1'b0,
                    x1_crc_a == SEED_RESIDUE, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_record <= '0;
      x1_check <= '0;
      x2_record <= '0;
      x2_verdict <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        x1_record[index] <= '{record: x0_port[index].close && x0_port[index].kind == KIND_RECORDED,
                              truncated: x0_port[index].truncated, llid: x0_port[index].llid,
                              received: x0_port[index].received, bonded: x0_port[index].bonded, seq: x0_port[index].seq};
        if (!x1_check[index]) begin
          x2_verdict[index] <= VERDICT_NONE;
        end else if (x1_good[index]) begin
          x2_verdict[index] <= VERDICT_GOOD;
        end else begin
          x2_verdict[index] <= VERDICT_BAD;
        end
      end
      x1_check <= verdict_check;
      x2_record <= x1_record;
    end
  end

  // Record requests and their counts
  always_comb begin
    frames_good_count = '0;
    frames_bad_count = '0;
    truncated_count = '0;
    for (int port = 0; port < 4; port++) begin
      verdict_entry_t entry;
      entry = table_entry[port / 2][x2_record[port].seq];
      request_valid[port] = x2_record[port].record;
      request_word0[port] = entry.stamp;
      request_word1[port] = {1'b0, x2_record[port].truncated, entry.no_grant, entry.overrun, entry.early,
                             x2_verdict[port], x2_record[port].received, x2_record[port].llid,
                             x2_record[port].bonded, port >= 2};
      if (x2_record[port].record && x2_verdict[port] == VERDICT_GOOD) begin
        frames_good_count = frames_good_count + 3'd1;
      end
      if (x2_record[port].record && x2_verdict[port] == VERDICT_BAD) begin
        frames_bad_count = frames_bad_count + 3'd1;
      end
      if (x2_record[port].record && x2_record[port].truncated) begin
        truncated_count = truncated_count + 3'd1;
      end
    end
  end

endmodule
