// Bonding merge.
// M0 tracks the open envelope of each channel through burst marks, headers and
// payload EQs, and reports per channel the envelope that carries bytes, an
// envelope truncated ahead of them, and a good header that asks for an
// operation. M1 learns whether a header that had to wait got its slot, and
// decides whether channel 1's bytes join channel 0's slot. M3 aligns the bytes
// of each slot to its end for the FCS engine.
module uta_merge
  import uta_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              word_valid,
  input  logic [1:0]              word_burst,
  input  logic [1:0][1:0]         word_header,
  input  logic [1:0][1:0]         word_good,
  input  logic [1:0]              word_empty,
  input  logic [1:0][127:0]       word_data,
  input  logic [1:0][31:0]        word_stamp,
  input  logic [1:0][7:0]         word_arrival,
  input  logic                    sweep_active,
  output logic [1:0]              header_valid,
  output header_request_t [1:0]   header,
  output logic [1:0][7:0]         header_arrival,
  input  logic [1:0]              header_served,
  input  logic [1:0]              waiting_served,
  output logic [255:0]            slot_a_data,
  output logic [5:0]              slot_a_count,
  output logic [127:0]            slot_b_data,
  output logic [4:0]              slot_b_count,
  output logic                    slot_bonded,
  output stream_envelope_t [1:0]  stream,
  output early_close_t [1:0]      early_close,
  output logic [3:0][8:0]         lookahead_llid,
  output logic [2:0]              lookahead_restart,
  output logic [2:0]              hdr_error_count,
  output logic [2:0]              drop_range_count,
  output logic [2:0]              drop_sweep_count
);

  // The open envelope; rest counts the payload EQs after the next one
  typedef struct packed {
    logic [15:0] llid;
    logic fe;
    logic [10:0] rest;
    logic [2:0] tail;
    logic [13:0] received;
    envelope_kind_t kind;
    logic [1:0] seq;
    logic bonded;
  } envelope_t;

  function automatic envelope_kind_t resolve(input envelope_kind_t kind, input logic served);
    if (kind == KIND_WAITING) begin
      return served ? KIND_RECORDED : KIND_GHOST;
    end
    return kind;
  endfunction

  // M0 input registers
  logic [1:0]        m0_valid;
  logic [1:0]        m0_burst;
  logic [1:0][1:0]   m0_header;
  logic [1:0][1:0]   m0_good;
  logic [1:0][127:0] m0_data;
  logic [1:0][31:0]  m0_stamp;
  logic [1:0][7:0]   m0_arrival;
  logic [1:0]        m0_in_range;
  logic [1:0][10:0]  m0_end_offset;
  logic [1:0]        m0_request;
  logic [1:0][15:0]  m0_llid;
  logic [1:0][13:0]  m0_length;
  logic [1:0]        m0_fe;
  logic [1:0][10:0]  m0_rest;
  logic [1:0]        m0_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid <= '0;
    end else begin
      m0_valid <= word_valid;
    end
  end

  // The good header's fields, range check and end offset are found on the way into M0, so that its
  // operation request, grant search and envelope tracking start from registers
  for (genvar channel = 0; channel < 2; channel++) begin : g_m0
    logic         m0_clk;
    logic         word_lane;
    logic [15:0]  word_llid;
    logic         word_in_range;
    logic [13:0]  word_length;
    logic         burst;
    logic [1:0]   marks;
    logic [1:0]   good;
    logic [127:0] data;
    logic [31:0]  stamp;
    logic [7:0]   arrival;
    logic         in_range_state;
    logic [10:0]  end_offset_state;
    logic         request_state;
    logic [15:0]  llid_state;
    logic [13:0]  length_state;
    logic         fe_state;
    logic [10:0]  rest_state;
    logic         empty_state;

    assign word_lane = word_good[channel][1];
    assign word_llid = word_data[channel][64*word_lane +: 16];
    assign word_in_range = word_llid[15:9] == '0;
    assign word_length = word_data[channel][64*word_lane+16 +: 14];

    uta_clock_gate u_gate (.clk(clk), .enable(word_valid[channel]), .test_enable(scan_en), .gclk(m0_clk));

    always_ff @(posedge m0_clk) begin
      burst <= word_burst[channel];
      marks <= word_header[channel];
      good <= word_good[channel];
      data <= word_data[channel];
      stamp <= word_stamp[channel];
      arrival <= word_arrival[channel];
      in_range_state <= word_in_range;
      end_offset_state <= 11'((15'(word_length) + 15'd7 + {11'd0, word_lane, 3'd0}) >> 4);
      request_state <= (word_good[channel] != '0) & word_in_range;
      llid_state <= word_llid;
      length_state <= word_length;
      fe_state <= word_data[channel][64*word_lane+30];
      rest_state <= 11'((word_length - 14'd1) >> 3);
      empty_state <= word_empty[channel] & (word_data[channel][15:9] == '0);
    end

    assign m0_burst[channel] = burst;
    assign m0_header[channel] = marks;
    assign m0_good[channel] = good;
    assign m0_data[channel] = data;
    assign m0_stamp[channel] = stamp;
    assign m0_arrival[channel] = arrival;
    assign m0_in_range[channel] = in_range_state;
    assign m0_end_offset[channel] = end_offset_state;
    assign m0_request[channel] = m0_valid[channel] & request_state;
    assign m0_llid[channel] = llid_state;
    assign m0_length[channel] = length_state;
    assign m0_fe[channel] = fe_state;
    assign m0_rest[channel] = rest_state;
    assign m0_empty[channel] = m0_valid[channel] & empty_state;
  end

  // Channel state
  logic [1:0]      open;
  envelope_t [1:0] envelope;
  logic [1:0][1:0] next_seq;
  logic [1:0]      burst_seen;
  logic [1:0][30:0] burst_time;

  // Good headers and their operation requests
  logic [1:0]       opens;
  logic [1:0][15:0] opens_llid;
  logic [1:0][13:0] opens_length;
  logic [1:0]       opens_fe;
  logic [1:0][10:0] opens_rest;
  logic [2:0]       hdr_errors;

  always_comb begin
    hdr_errors = '0;
    for (int channel = 0; channel < 2; channel++) begin
      logic [30:0] burst_start;

      opens[channel] = m0_valid[channel] & |m0_good[channel];
      opens_llid[channel] = m0_llid[channel];
      opens_length[channel] = m0_length[channel];
      opens_fe[channel] = m0_fe[channel];
      opens_rest[channel] = m0_rest[channel];

      for (int lane = 0; lane < 2; lane++) begin
        if (m0_valid[channel] && m0_header[channel][lane] && !m0_good[channel][lane]) begin
          hdr_errors = hdr_errors + 3'd1;
        end
      end

      // A header without a burst mark since reset uses its own stamp
      if (burst_seen[channel] && !m0_burst[channel]) begin
        burst_start = burst_time[channel];
      end else begin
        burst_start = m0_stamp[channel][30:0];
      end

      header_valid[channel] = m0_request[channel] & ~sweep_active;
      header[channel].llid = opens_llid[channel][8:0];
      header[channel].length = opens_length[channel];
      header[channel].stamp = m0_stamp[channel];
      header[channel].burst_time = burst_start;
      // Stamp of the last word: h + floor((lane + EQs) / 2)
      header[channel].end_time = m0_stamp[channel][30:0] + {20'd0, m0_end_offset[channel]};
      header[channel].seq = next_seq[channel];
      header_arrival[channel] = m0_arrival[channel];
    end
  end

  // Envelope tracking. Each lane's role follows from the open envelope's registers, so that no
  // count is updated twice in a cycle.
  envelope_t [1:0]        envelope_next;
  logic [1:0]             open_next;
  stream_envelope_t [1:0] m0_stream;
  early_close_t [1:0]     m0_early;
  logic [1:0][15:0]       stream_llid;
  logic [1:0]             stream_bonded;
  logic                   bonded_now;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      envelope_t env;
      envelope_t opened;
      envelope_kind_t new_kind;
      logic live;
      logic lane0_open;
      logic bytes0;
      logic last0;
      logic lane1_open;
      logic cut1;
      logic bytes1;
      logic last1;
      logic [3:0] tail_bytes;
      logic [4:0] count;
      logic lane0_opens;
      logic lane0_last;
      logic [3:0] opened_tail_bytes;

      env = envelope[channel];
      env.kind = resolve(envelope[channel].kind, waiting_served[channel]);
      live = m0_valid[channel];

      if (!m0_in_range[channel]) begin
        new_kind = KIND_DROPPED;
      end else if (sweep_active) begin
        new_kind = KIND_GHOST;
      end else if (header_served[channel]) begin
        new_kind = KIND_RECORDED;
      end else begin
        new_kind = KIND_WAITING;
      end

      opened = '{llid: opens_llid[channel], fe: opens_fe[channel], rest: opens_rest[channel],
                 tail: opens_length[channel][2:0], received: '0, kind: new_kind, seq: next_seq[channel], bonded: 1'b0};

      // The open envelope through lane 0 and lane 1
      lane0_open = live & open[channel] & ~m0_burst[channel];
      bytes0 = lane0_open & ~m0_header[channel][0];
      last0 = bytes0 & (env.rest == '0);
      lane1_open = bytes0 & ~last0;
      cut1 = lane1_open & m0_header[channel][1];
      bytes1 = lane1_open & ~m0_header[channel][1];
      last1 = bytes1 & (env.rest == 11'd1);
      tail_bytes = (env.tail == '0) ? 4'd8 : {1'b0, env.tail};
      count = 5'(last0 ? tail_bytes : 4'd8) + (bytes1 ? 5'(last1 ? tail_bytes : 4'd8) : 5'd0);

      // A good header in lane 0 has its first EQ in lane 1
      lane0_opens = live & m0_good[channel][0];
      lane0_last = opened.rest == '0;
      opened_tail_bytes = (opened.tail == '0) ? 4'd8 : {1'b0, opened.tail};

      // Truncated ahead of the cycle's bytes: by a burst mark or a lane-0 header
      m0_early[channel] = '{close: live & open[channel] & (m0_burst[channel] | m0_header[channel][0]),
                            llid: env.llid[8:0], kind: env.kind, seq: env.seq, fe: env.fe,
                            received: env.received, bonded: env.bonded};

      m0_stream[channel] = '0;
      stream_llid[channel] = '0;
      stream_bonded[channel] = 1'b0;
      if (bytes0) begin
        m0_stream[channel] = '{count: count, lane: 1'b0, llid: env.llid[8:0], kind: env.kind, seq: env.seq,
                               first: env.received == '0, close: last0 | last1 | cut1, truncated: cut1, fe: env.fe,
                               received: env.received + 14'(count), bonded: 1'b0};
        stream_llid[channel] = env.llid;
        stream_bonded[channel] = env.bonded;
      end else if (lane0_opens) begin
        m0_stream[channel] = '{count: 5'(lane0_last ? opened_tail_bytes : 4'd8), lane: 1'b1, llid: opened.llid[8:0],
                               kind: new_kind, seq: next_seq[channel], first: 1'b1, close: lane0_last, truncated: 1'b0,
                               fe: opened.fe, received: 14'(lane0_last ? opened_tail_bytes : 4'd8), bonded: 1'b0};
        stream_llid[channel] = opened.llid;
      end else if (m0_empty[channel]) begin
        m0_stream[channel] = '{count: 5'd0, lane: 1'b0, llid: m0_data[channel][8:0], kind: KIND_GHOST, seq: '0,
                               first: 1'b0, close: 1'b1, truncated: 1'b1, fe: m0_data[channel][30], received: '0,
                               bonded: 1'b0};
      end

      envelope_next[channel] = env;
      open_next[channel] = open[channel];
      if (live) begin
        if (m0_good[channel][1]) begin
          envelope_next[channel] = opened;
          open_next[channel] = 1'b1;
        end else if (lane0_opens && !lane0_last) begin
          envelope_next[channel] = opened;
          envelope_next[channel].rest = opened.rest - 11'd1;
          envelope_next[channel].received = 14'd8;
          open_next[channel] = 1'b1;
        end else if (bytes0 && !(last0 || last1 || cut1)) begin
          envelope_next[channel].rest = bytes1 ? env.rest - 11'd2 : env.rest - 11'd1;
          envelope_next[channel].received = m0_stream[channel].received;
          open_next[channel] = 1'b1;
        end else begin
          open_next[channel] = 1'b0;
        end
      end
    end

    // Bonded: the other channel carries bytes of the same LLID in this cycle
    bonded_now = (m0_stream[0].count != '0) & (m0_stream[1].count != '0) & (stream_llid[0] == stream_llid[1]);
    for (int channel = 0; channel < 2; channel++) begin
      m0_stream[channel].bonded = stream_bonded[channel] | bonded_now;
      if (m0_stream[channel].count != '0 && !m0_stream[channel].close) begin
        envelope_next[channel].bonded = stream_bonded[channel] | bonded_now;
      end
    end
  end

  // Event counts
  always_comb begin
    drop_range_count = '0;
    drop_sweep_count = '0;
    for (int channel = 0; channel < 2; channel++) begin
      if (opens[channel] && !m0_in_range[channel]) begin
        drop_range_count = drop_range_count + 3'd1;
      end
      if (m0_request[channel] && sweep_active) begin
        drop_sweep_count = drop_sweep_count + 3'd1;
      end
    end
  end

  assign hdr_error_count = hdr_errors;

  // Channel state registers
  for (genvar channel = 0; channel < 2; channel++) begin : g_state
    logic        state_clk;
    logic        burst_clk;
    logic        state_load;
    logic        burst_load;
    logic        open_state;
    envelope_t   envelope_state;
    logic [1:0]  seq_state;
    logic        seen_state;
    logic [30:0] time_state;

    // A waiting header's kind is settled in the next cycle, word or not. Both gates stay open during
    // reset, so that the reset also acts where the reset line never falls.
    assign state_load = m0_valid[channel] | (open[channel] & (envelope[channel].kind == KIND_WAITING)) | ~rst_n;
    assign burst_load = (m0_valid[channel] & m0_burst[channel]) | ~rst_n;

    uta_clock_gate u_gate_state (.clk(clk), .enable(state_load), .test_enable(scan_en), .gclk(state_clk));
    uta_clock_gate u_gate_burst (.clk(clk), .enable(burst_load), .test_enable(scan_en), .gclk(burst_clk));

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_state <= 1'b0;
        envelope_state <= '0;
        seq_state <= '0;
      end else begin
        open_state <= open_next[channel];
        envelope_state <= envelope_next[channel];
        seq_state <= seq_state + 2'(opens[channel]);
      end
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_state <= 1'b0;
        time_state <= '0;
      end else begin
        seen_state <= 1'b1;
        time_state <= m0_stamp[channel][30:0];
      end
    end

    assign open[channel] = open_state;
    assign envelope[channel] = envelope_state;
    assign next_seq[channel] = seq_state;
    assign burst_seen[channel] = seen_state;
    assign burst_time[channel] = time_state;
  end

  // M1: waiting headers settle, then channel 1 joins slot A when both carry the same recorded LLID
  stream_envelope_t [1:0] m1_stream;
  early_close_t [1:0]     m1_early;
  stream_envelope_t [1:0] m1_settled;
  logic                   m1_bonded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_stream <= '0;
      m1_early <= '0;
    end else begin
      m1_stream <= m0_stream;
      m1_early <= m0_early;
    end
  end

  always_comb begin
    logic [1:0] recorded;
    logic restart_between;
    for (int channel = 0; channel < 2; channel++) begin
      m1_settled[channel] = m1_stream[channel];
      m1_settled[channel].kind = resolve(m1_stream[channel].kind, waiting_served[channel]);
      recorded[channel] = (m1_settled[channel].count != '0) & (m1_settled[channel].kind == KIND_RECORDED);
    end

    // A frame end on channel 0, or a restart by channel 1's truncated envelope, splits the slots
    restart_between = m1_early[1].close & m1_early[1].fe & (m1_early[1].kind inside {KIND_RECORDED, KIND_GHOST})
                    & (m1_early[1].llid == m1_stream[1].llid);
    m1_bonded = recorded[0] & recorded[1] & (m1_stream[0].llid == m1_stream[1].llid)
              & ~(m1_stream[0].close & m1_stream[0].fe) & ~restart_between;
  end

  // M2 and M3 delay stages; M2 also finds the byte masks and shifts for the compaction
  stream_envelope_t [1:0] m2_stream;
  early_close_t [1:0]     m2_early;
  logic                   m2_bonded;
  logic [1:0][4:0]        m2_count;
  logic [1:0][15:0]       m2_mask;
  logic [4:0]             m2_shift_a;
  logic [3:0]             m2_shift_b;
  stream_envelope_t [1:0] m3_stream;
  early_close_t [1:0]     m3_early;
  logic [1:0][127:0]      m3_data;
  logic                   m3_bonded;
  logic [1:0][4:0]        m3_count;
  logic [1:0][15:0]       m3_mask;
  logic [4:0]             m3_shift_a;
  logic [3:0]             m3_shift_b;

  // Channel 1's bytes end on byte 15 of its word; channel 0's end on byte 31 of slot A, or just ahead of
  // channel 1's bytes when these join the slot
  always_comb begin
    logic [1:0][4:0] start;
    for (int channel = 0; channel < 2; channel++) begin
      m2_count[channel] = (m2_stream[channel].kind == KIND_RECORDED) ? m2_stream[channel].count : 5'd0;
      start[channel] = {1'b0, m2_stream[channel].lane, 3'd0};
      for (int index = 0; index < 16; index++) begin
        m2_mask[channel][index] = (5'(index) >= start[channel]) && (5'(index) < start[channel] + m2_count[channel]);
      end
    end
    m2_shift_b = 4'(5'd16 - start[1] - m2_count[1]);
    m2_shift_a = 5'(6'd32 - 6'(start[0]) - 6'(m2_count[0]) - (m2_bonded ? 6'(m2_count[1]) : 6'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_stream <= '0;
      m2_early <= '0;
      m2_bonded <= 1'b0;
      m3_stream <= '0;
      m3_early <= '0;
      m3_bonded <= 1'b0;
      m3_count <= '0;
      m3_mask <= '0;
      m3_shift_a <= '0;
      m3_shift_b <= '0;
    end else begin
      m2_stream <= m1_settled;
      m2_early <= m1_early;
      m2_bonded <= m1_bonded;
      m3_stream <= m2_stream;
      m3_early <= m2_early;
      m3_bonded <= m2_bonded;
      m3_count <= m2_count;
      m3_mask <= m2_mask;
      m3_shift_a <= m2_shift_a;
      m3_shift_b <= m2_shift_b;
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_payload
    logic         m1_clk;
    logic         m2_clk;
    logic         m3_clk;
    logic [127:0] m1_word;
    logic [127:0] m2_word;
    logic [127:0] m3_word;

    uta_clock_gate u_gate_m1 (.clk(clk), .enable(m0_stream[channel].count != '0), .test_enable(scan_en), .gclk(m1_clk));
    uta_clock_gate u_gate_m2 (.clk(clk), .enable(m1_stream[channel].count != '0), .test_enable(scan_en), .gclk(m2_clk));
    uta_clock_gate u_gate_m3 (.clk(clk), .enable(m2_stream[channel].count != '0), .test_enable(scan_en), .gclk(m3_clk));

    always_ff @(posedge m1_clk) begin
      m1_word <= m0_data[channel];
    end

    always_ff @(posedge m2_clk) begin
      m2_word <= m1_word;
    end

    always_ff @(posedge m3_clk) begin
      m3_word <= m2_word;
    end

    assign m3_data[channel] = m3_word;
  end

  // M3 compaction: each slot ends on its last byte
  always_comb begin
    logic [1:0][127:0] masked;
    logic [127:0]      aligned_b;

    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < 16; index++) begin
        masked[channel][8*index +: 8] = m3_mask[channel][index] ? m3_data[channel][8*index +: 8] : 8'd0;
      end
    end

    aligned_b = masked[1] << (8 * m3_shift_b);
    slot_a_data = {128'd0, masked[0]} << (8 * m3_shift_a);
    if (m3_bonded) begin
      slot_a_data[255:128] = slot_a_data[255:128] | aligned_b;
      slot_a_count = 6'(m3_count[0]) + 6'(m3_count[1]);
      slot_b_data = '0;
      slot_b_count = '0;
    end else begin
      slot_a_count = 6'(m3_count[0]);
      slot_b_data = aligned_b;
      slot_b_count = m3_count[1];
    end
  end

  // The FCS engine reads the skip flags and finds the restarts of each cycle a cycle ahead
  assign lookahead_llid = {m2_stream[1].llid, m2_early[1].llid, m2_stream[0].llid, m2_early[0].llid};

  // Only the closes that can come ahead of some bytes of the cycle
  assign lookahead_restart[0] = m2_early[0].close & m2_early[0].fe & (m2_early[0].kind inside {KIND_RECORDED, KIND_GHOST});
  assign lookahead_restart[1] = m2_stream[0].close & m2_stream[0].fe
                              & (m2_stream[0].kind inside {KIND_RECORDED, KIND_GHOST});
  assign lookahead_restart[2] = m2_early[1].close & m2_early[1].fe & (m2_early[1].kind inside {KIND_RECORDED, KIND_GHOST});

  assign slot_bonded = m3_bonded;
  assign stream = m3_stream;
  assign early_close = m3_early;

endmodule
