// FCS engine.
// X0 updates the CRC state of both slots in one cycle. A slot starts from a
// restart made earlier in the cycle, from the channel's running state, or, for
// an envelope's first bytes, from its own operation's lane 0, which every
// holder keeps current by taking each newer state of its LLID as X0 makes it.
// Closes leave their state in the lane-0 write buffer or set the LLID's restart
// flag, and update its skip flag. X1 forms the verdict and X2 sends the record
// requests in close order.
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
  input  operation_tag_t         c1_tag,
  input  operation_tag_t         c2_tag,
  input  logic [31:0]            c2_lane0,
  input  logic [31:0]            c3_lane0,
  input  header_result_t         result,
  input  logic                   lookup_valid,
  input  logic [8:0]             lookup_llid,
  output logic                   override_valid,
  output logic [31:0]            override_state,
  input  logic [8:0]             restart_llid,
  output logic                   restart_flag,
  output state_update_t [3:0]    updates,
  output logic [1:0]             lane0_write,
  output logic [1:0][7:0]        lane0_write_row,
  output logic [1:0][31:0]       lane0_write_data,
  output logic [3:0]             request_valid,
  output logic [31:0]            request_word0 [4],
  output logic [31:0]            request_word1 [4],
  output logic [2:0]             frames_good_count,
  output logic [2:0]             frames_bad_count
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

  function automatic logic restarts(input logic close, input logic fe, input envelope_kind_t kind);
    return close && fe && (kind inside {KIND_RECORDED, KIND_GHOST});
  endfunction

  // Start sources and the LLID relations of the closes, found while the slots are in M3. The four
  // closes carry the LLIDs of the four updates, in the same order.
  source_t [1:0]   source;
  logic [1:0]      restart_first;
  logic [3:0][3:0] same_next;
  logic [3:0][8:0] next_llid;
  logic [3:0]      skip_next;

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

    restart_first[0] = restarts(early_close[0].close, early_close[0].fe, early_close[0].kind)
                     & (early_close[0].llid == stream[0].llid);
    restart_first[1] = (restarts(early_close[0].close, early_close[0].fe, early_close[0].kind)
                        & (early_close[0].llid == stream[1].llid))
                     | (restarts(stream[0].close, stream[0].fe, stream[0].kind)
                        & (stream[0].llid == stream[1].llid))
                     | (restarts(early_close[1].close, early_close[1].fe, early_close[1].kind)
                        & (early_close[1].llid == stream[1].llid));
  end

  // X0 registers
  stream_envelope_t [1:0] x0_stream;
  early_close_t [1:0]     x0_early;
  logic                   x0_bonded;
  source_t [1:0]          x0_source;
  logic [1:0]             x0_restart;
  logic [3:0][3:0]        x0_same;
  logic [3:0]             x0_skip;
  logic [5:0]             x0_a_count;
  logic [4:0]             x0_b_count;
  logic [255:0]           x0_a_data;
  logic [127:0]           x0_b_data;
  logic                   x0_a_clk;
  logic                   x0_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_stream <= '0;
      x0_early <= '0;
      x0_bonded <= 1'b0;
      x0_source <= '{SOURCE_RUNNING, SOURCE_RUNNING};
      x0_restart <= '0;
      x0_same <= '0;
      x0_skip <= '0;
      x0_a_count <= '0;
      x0_b_count <= '0;
    end else begin
      x0_stream <= stream;
      x0_early <= early_close;
      x0_bonded <= slot_bonded;
      x0_source <= source;
      x0_restart <= restart_first;
      x0_same <= same_next;
      x0_skip <= skip_next;
      x0_a_count <= slot_a_count;
      x0_b_count <= slot_b_count;
    end
  end

  uta_clock_gate u_gate_x0_a (.clk(clk), .enable(slot_a_count != '0), .test_enable(scan_en), .gclk(x0_a_clk));
  uta_clock_gate u_gate_x0_b (.clk(clk), .enable(slot_b_count != '0), .test_enable(scan_en), .gclk(x0_b_clk));

  always_ff @(posedge x0_a_clk) begin
    x0_a_data <= slot_a_data;
  end

  always_ff @(posedge x0_b_clk) begin
    x0_b_data <= slot_b_data;
  end

  // Running and pending states of each channel
  logic [1:0]       running_valid;
  logic [1:0][8:0]  running_llid;
  logic [1:0][31:0] running_state;
  logic [1:0][8:0]  pending_llid;
  logic [1:0][31:0] pending_state;

  // X0 CRC update
  logic [1:0][31:0] start;
  logic [31:0]      crc_a;
  logic [31:0]      crc_b;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      if (x0_restart[channel]) begin
        start[channel] = SEED_INIT;
      end else begin
        case (x0_source[channel])
          SOURCE_RUNNING: start[channel] = running_state[channel];
          SOURCE_PENDING: start[channel] = pending_state[channel];
          SOURCE_C2: start[channel] = c2_lane0;
          default: start[channel] = c3_lane0;
        endcase
      end
    end
  end

  // States stay in the slots' unwound form everywhere, lane 0 included
  uta_crc_slot #(.FIELD_BYTES(32)) u_slot_a (.start(start[0]), .data(x0_a_data), .count(x0_a_count), .state(crc_a));
  uta_crc_slot #(.FIELD_BYTES(16)) u_slot_b (.start(start[1]), .data(x0_b_data), .count(x0_b_count), .state(crc_b));

  // States made in X0, in merged order
  logic [1:0] recorded_bytes;
  logic [1:0] frame_end;
  logic [1:0] early_restart;
  logic [3:0] update_restart;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      recorded_bytes[channel] = (x0_stream[channel].count != '0) & (x0_stream[channel].kind == KIND_RECORDED);
      frame_end[channel] = restarts(x0_stream[channel].close, x0_stream[channel].fe, x0_stream[channel].kind);
      early_restart[channel] = restarts(x0_early[channel].close, x0_early[channel].fe, x0_early[channel].kind);
    end

    updates[0] = '{valid: early_restart[0], llid: x0_early[0].llid, state: SEED_INIT};
    updates[1] = '{valid: (recorded_bytes[0] & ~x0_bonded) | frame_end[0], llid: x0_stream[0].llid,
                   state: frame_end[0] ? SEED_INIT : crc_a};
    updates[2] = '{valid: early_restart[1], llid: x0_early[1].llid, state: SEED_INIT};
    updates[3] = '{valid: recorded_bytes[1] | frame_end[1], llid: x0_stream[1].llid,
                   state: frame_end[1] ? SEED_INIT : (x0_bonded ? crc_a : crc_b)};
    update_restart = {frame_end[1], 1'b1, frame_end[0], 1'b1};
  end

  // Closes in order: channel 0 truncated ahead, channel 0 stream, then channel 1
  logic [3:0]             port_close;
  envelope_kind_t [3:0]   port_kind;
  logic [3:0][8:0]        port_llid;
  logic [3:0]             port_fe;
  logic [3:0]             port_truncated;
  logic [3:0][13:0]       port_received;
  logic [3:0]             port_bonded;
  logic [3:0][1:0]        port_seq;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      port_close[2*channel] = x0_early[channel].close;
      port_kind[2*channel] = x0_early[channel].kind;
      port_llid[2*channel] = x0_early[channel].llid;
      port_fe[2*channel] = x0_early[channel].fe;
      port_truncated[2*channel] = 1'b1;
      port_received[2*channel] = x0_early[channel].received;
      port_bonded[2*channel] = x0_early[channel].bonded;
      port_seq[2*channel] = x0_early[channel].seq;
      port_close[2*channel+1] = x0_stream[channel].close;
      port_kind[2*channel+1] = x0_stream[channel].kind;
      port_llid[2*channel+1] = x0_stream[channel].llid;
      port_fe[2*channel+1] = x0_stream[channel].fe;
      port_truncated[2*channel+1] = x0_stream[channel].truncated;
      port_received[2*channel+1] = x0_stream[channel].received;
      port_bonded[2*channel+1] = x0_stream[channel].bonded;
      port_seq[2*channel+1] = x0_stream[channel].seq;
    end
  end

  // State write-back and flags of each close
  logic [3:0]       action_write;
  logic [3:0]       action_restart;
  logic [3:0][31:0] action_state;
  logic [3:0]       skip_set;
  logic [3:0]       skip_clear;
  logic [3:0]       skip_raw;
  logic [3:0]       skip_update;
  logic [3:0]       verdict_check;

  always_comb begin
    logic [3:0] affects;
    logic [3:0] acts;
    logic [3:0] final_restart;
    state_source_t [3:0] action_source;
    logic skip_seen;

    for (int port = 0; port < 4; port++) begin
      affects[port] = port_close[port] && (port_kind[port] inside {KIND_RECORDED, KIND_GHOST});
      acts[port] = affects[port] && (port_fe[port] || (port_kind[port] == KIND_RECORDED && port_received[port] != '0));

      // The LLID's state at the end of the cycle: a restart, a slot result, or, for an envelope
      // truncated without new bytes, its own running state. The source is known early, the CRC late.
      action_source[port] = (port < 2) ? FROM_RUNNING0 : FROM_RUNNING1;
      final_restart[port] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        if (updates[index].valid && x0_same[port][index]) begin
          final_restart[port] = update_restart[index];
          action_source[port] = (index == 3 && !x0_bonded) ? FROM_SLOT_B : FROM_SLOT_A;
        end
      end
      case (action_source[port])
        FROM_RUNNING0: action_state[port] = running_state[0];
        FROM_RUNNING1: action_state[port] = running_state[1];
        FROM_SLOT_A: action_state[port] = crc_a;
        default: action_state[port] = crc_b;
      endcase

      skip_set[port] = affects[port] && !port_fe[port] && (port_kind[port] == KIND_GHOST || port_truncated[port]);
      skip_clear[port] = affects[port] && port_fe[port];
    end

    // One write-back and one skip update per LLID and cycle, from its last close
    for (int port = 0; port < 4; port++) begin
      skip_update[port] = skip_set[port] | skip_clear[port];
    end
    for (int port = 0; port < 4; port++) begin
      for (int later = port + 1; later < 4; later++) begin
        if (x0_same[port][later]) begin
          if (acts[later]) begin
            acts[port] = 1'b0;
          end
          if (skip_update[later]) begin
            skip_update[port] = 1'b0;
          end
        end
      end
      action_write[port] = acts[port] & ~final_restart[port];
      action_restart[port] = acts[port] & final_restart[port];
    end

    // Skip flag as left by the earlier closes of the cycle
    for (int port = 0; port < 4; port++) begin
      skip_seen = x0_skip[port];
      for (int earlier = 0; earlier < port; earlier++) begin
        if (x0_same[port][earlier]) begin
          if (skip_set[earlier]) begin
            skip_seen = 1'b1;
          end
          if (skip_clear[earlier]) begin
            skip_seen = 1'b0;
          end
        end
      end
      verdict_check[port] = port_close[port] && port_kind[port] == KIND_RECORDED && !port_truncated[port]
                          && port_fe[port] && !skip_seen;
    end
  end

  logic buffer_hit;
  logic [31:0] buffer_state;

  // The skip flags are read in M3 for the next closes, with the updates of this cycle's closes applied
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      skip_next[port] = skip_raw[port];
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
    .read_llid(next_llid),
    .skip_update(skip_update),
    .skip_value(skip_set),
    .restart_set(action_restart),
    .drain(lane0_write),
    .drain_row(lane0_write_row),
    .skip(skip_raw),
    .restart_llid(restart_llid),
    .restart(restart_flag)
  );

  uta_lane0_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .action_write(action_write),
    .action_restart(action_restart),
    .action_llid(port_llid),
    .action_state(action_state),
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
    logic [32:0] newest;
    logic        closes;
    logic        load;
    logic        running_clk;
    logic        valid_state;
    logic [8:0]  llid_state;
    logic [31:0] running;

    assign llid_next = recorded_bytes[channel] ? x0_stream[channel].llid : running_llid[channel];
    assign newest = newest_state(llid_next, updates);
    assign closes = x0_early[channel].close | x0_stream[channel].close;
    assign load = recorded_bytes[channel] | (running_valid[channel] & (newest[32] | closes)) | ~rst_n;

    uta_clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gclk(running_clk));

    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_state <= 1'b0;
      end else begin
        valid_state <= recorded_bytes[channel] ? ~x0_stream[channel].close : ~closes;
      end
    end

    // Loaded on every update of its LLID; a close without one leaves it invalid anyway
    always_ff @(posedge running_clk) begin
      llid_state <= llid_next;
      running <= newest[31:0];
    end

    assign running_valid[channel] = valid_state;
    assign running_llid[channel] = llid_state;
    assign running_state[channel] = running;
  end

  // Pending start state: the lane 0 of the channel's latest operation after C3
  for (genvar channel = 0; channel < 2; channel++) begin : g_pending
    logic        loads;
    logic [8:0]  llid_next;
    logic [32:0] newest;
    logic        pending_clk;
    logic [8:0]  llid_state;
    logic [31:0] pending;

    assign loads = result.valid & (result.channel == channel[0]);
    assign llid_next = loads ? result.llid : pending_llid[channel];
    assign newest = newest_state(llid_next, updates);

    uta_clock_gate u_gate (.clk(clk), .enable(loads | newest[32]), .test_enable(scan_en), .gclk(pending_clk));

    always_ff @(posedge pending_clk) begin
      llid_state <= llid_next;
      pending <= newest[32] ? newest[31:0] : result.lane0;
    end

    assign pending_llid[channel] = llid_state;
    assign pending_state[channel] = pending;
  end

  // Lane 0 for the operation in C0: states not yet in the macro it reads
  always_comb begin
    logic [32:0] newest;
    newest = newest_state(lookup_llid, updates);
    override_valid = lookup_valid;
    if (newest[32]) begin
      override_state = newest[31:0];
    end else if (running_valid[0] && running_llid[0] == lookup_llid) begin
      override_state = running_state[0];
    end else if (running_valid[1] && running_llid[1] == lookup_llid) begin
      override_state = running_state[1];
    end else if (buffer_hit) begin
      override_state = buffer_state;
    end else begin
      override_valid = 1'b0;
      override_state = '0;
    end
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
  logic [31:0]      x1_crc_a;
  logic [31:0]      x1_crc_b;
  logic             x1_bonded;
  logic [3:0]       x1_good;
  record_t [3:0]    x2_record;
  logic [3:0][1:0]  x2_verdict;

  always_ff @(posedge clk) begin
    x1_crc_a <= crc_a;
    x1_crc_b <= crc_b;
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
      for (int port = 0; port < 4; port++) begin
        x1_record[port] <= '{record: port_close[port] && port_kind[port] == KIND_RECORDED,
                             truncated: port_truncated[port], llid: port_llid[port],
                             received: port_received[port], bonded: port_bonded[port], seq: port_seq[port]};
        if (!x1_check[port]) begin
          x2_verdict[port] <= VERDICT_NONE;
        end else if (x1_good[port]) begin
          x2_verdict[port] <= VERDICT_GOOD;
        end else begin
          x2_verdict[port] <= VERDICT_BAD;
        end
      end
      x1_check <= verdict_check;
      x2_record <= x1_record;
    end
  end

  always_comb begin
    frames_good_count = '0;
    frames_bad_count = '0;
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
    end
  end

endmodule
