// Context pipeline.
// The issue stage gives each cycle's slot to a grant, a header or an inspection.
// The operation then reads its context from both banks (C0, C1), takes the newest
// lanes 1 to 3 of its LLID from C3, C4 or the two write-history registers (C2),
// modifies them (C3) and writes them back (C4). Lane 0 travels with header
// operations and takes every newer CRC state that the FCS engine makes for the
// LLID. After reset the sweep writes every row of all eight macros first.
module uta_context
  import uta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            header_valid,
  input  header_request_t [1:0] header,
  output logic [1:0]            header_served,
  output logic [1:0]            waiting_served,
  input  logic                  head_eligible,
  input  logic                  head_priority,
  input  logic [8:0]            head_llid,
  input  logic [30:0]           head_start,
  input  logic [15:0]           head_length,
  output logic                  head_pop,
  input  logic [1:0]            found,
  input  logic [1:0][30:0]      found_start,
  input  logic [1:0][15:0]      found_length,
  input  logic                  inspect_request,
  input  logic [8:0]            inspect_llid,
  output logic                  inspect_done,
  output logic [95:0]           inspect_data,
  output logic                  sweep_active,
  output logic                  sweep_done,
  input  state_update_t [3:0]   updates,
  input  state_update_t [3:0]   updates_next,
  input  logic [31:0]           crc_a,
  input  logic [31:0]           crc_b,
  output logic                  lookup_valid,
  output logic [8:0]            lookup_llid,
  input  logic                  override_valid,
  input  logic [31:0]           override_state,
  output logic [8:0]            restart_llid,
  input  logic                  restart_flag,
  output operation_tag_t        c1_tag,
  output operation_tag_t        c2_tag,
  output logic [8:0]            c2_llid,
  output logic [31:0]           c2_lane0,
  output logic [2:0][31:0]      c2_lane0_start,
  input  logic [2:0]            c2_lane0_load,
  output header_result_t        result,
  input  logic [1:0]            lane0_write,
  input  logic [1:0][7:0]       lane0_write_row,
  input  logic [1:0][31:0]      lane0_write_data,
  output logic [1:0]            drop_late_count,
  output logic                  grant_event,
  output logic                  grant_replaced_event
);

  // Lanes 3 to 1 of a context, as stored
  typedef struct packed {
    logic valid;
    logic [15:0] length;
    logic [30:0] start;
    logic [23:0] last_time;
    logic [23:0] byte_count;
  } context_t;

  typedef struct packed {
    logic channel;
    logic [1:0] seq;
    logic [8:0] llid;
    logic [13:0] length;
    logic [31:0] stamp;
    logic [30:0] time_a;
    logic [30:0] time_b;
    logic found;
    logic found_early;
    logic found_overrun;
  } operation_t;

  // Early and overrun against a grant, modulo 2^31. Only the sign bit of each difference is used.
  function automatic logic [1:0] grant_check(input logic [30:0] burst_time, input logic [30:0] end_time,
                                             input logic [30:0] start, input logic [15:0] length);
    // verilator lint_off UNUSEDSIGNAL
    logic [30:0] early_difference;
    logic [30:0] overrun_difference;
    // verilator lint_on UNUSEDSIGNAL
    early_difference = burst_time - start;
    overrun_difference = end_time - start - 31'(length);
    return {early_difference[30], ~overrun_difference[30]};
  endfunction

  function automatic logic writes(input operation_kind_t kind);
    return (kind == OP_HEADER) || (kind == OP_GRANT);
  endfunction

  // Sweep
  logic [7:0] sweep_row;
  logic       sweep_clk;

  uta_clock_gate u_gate_sweep (.clk(clk), .enable(sweep_active), .test_enable(scan_en), .gclk(sweep_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
    end else if (sweep_done) begin
      sweep_active <= 1'b0;
    end
  end

  // The row gate is open during reset, since sweep_active is set then
  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_row <= '0;
    end else begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  assign sweep_done = sweep_active & (sweep_row == 8'd255);

  // Issue
  logic [1:0]        waiting_valid;
  header_request_t [1:0] waiting;
  logic              inspect_busy;
  logic              issue_grant;
  logic [1:0]        issue_waiting;
  logic [1:0]        issue_header;
  logic              issue_inspect;
  logic [2:0]        inspect_wait;
  logic              inspect_aged;

  // An inspection counts the cycles it waits, the sweep's included. One that has waited
  // INSPECT_WAIT cycles takes the next slot ahead of every other operation, so that neither
  // headers nor grants can hold the CTX_SELECT access for longer than that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inspect_wait <= '0;
    end else if (!inspect_request || inspect_busy || issue_inspect) begin
      inspect_wait <= '0;
    end else if (!inspect_aged) begin
      inspect_wait <= inspect_wait + 3'd1;
    end
  end

  assign inspect_aged = inspect_wait == 3'(INSPECT_WAIT);

  // Slot priority; nothing issues during the sweep
  always_comb begin
    issue_grant = 1'b0;
    issue_waiting = '0;
    issue_header = '0;
    issue_inspect = 1'b0;
    if (!sweep_active) begin
      if (inspect_aged) begin
        issue_inspect = 1'b1;
      end else if (head_priority) begin
        issue_grant = 1'b1;
      end else if (waiting_valid[0]) begin
        issue_waiting[0] = 1'b1;
      end else if (waiting_valid[1]) begin
        issue_waiting[1] = 1'b1;
      end else if (header_valid[0]) begin
        issue_header[0] = 1'b1;
      end else if (header_valid[1]) begin
        issue_header[1] = 1'b1;
      end else if (head_eligible) begin
        issue_grant = 1'b1;
      end else if (inspect_request && !inspect_busy) begin
        issue_inspect = 1'b1;
      end
    end
  end

  assign head_pop = issue_grant;
  assign header_served = issue_header;
  assign waiting_served = issue_waiting;
  assign drop_late_count = {1'b0, waiting_valid[0] & ~issue_waiting[0]} + {1'b0, waiting_valid[1] & ~issue_waiting[1]};

  // A header in M0 that is not served waits one cycle
  for (genvar channel = 0; channel < 2; channel++) begin : g_waiting
    logic            waiting_clk;
    logic            waiting_load;
    header_request_t request;

    assign waiting_load = header_valid[channel] & ~issue_header[channel];

    uta_clock_gate u_gate (.clk(clk), .enable(waiting_load), .test_enable(scan_en), .gclk(waiting_clk));

    always_ff @(posedge waiting_clk) begin
      request <= header[channel];
    end

    assign waiting[channel] = request;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_valid[channel] <= 1'b0;
      end else begin
        waiting_valid[channel] <= waiting_load;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inspect_busy <= 1'b0;
    end else if (issue_inspect) begin
      inspect_busy <= 1'b1;
    end else if (inspect_done) begin
      inspect_busy <= 1'b0;
    end
  end

  // The issued operation; a waiting header's search result is valid now
  operation_kind_t issue_kind;
  operation_t      issue_op;
  logic [1:0][1:0] waiting_check;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      waiting_check[channel] = grant_check(waiting[channel].burst_time, waiting[channel].end_time,
                                           found_start[channel], found_length[channel]);
    end
  end

  // The header that would take the slot is chosen without the grant queue, whose head
  // decides late whether it goes first
  operation_t header_op;
  logic       header_found_known;

  always_comb begin
    header_request_t request;
    logic from_waiting;
    logic channel;
    from_waiting = waiting_valid != '0;
    channel = from_waiting ? ~waiting_valid[0] : ~header_valid[0];
    request = from_waiting ? waiting[channel] : header[channel];

    header_op = '0;
    header_op.channel = channel;
    header_op.seq = request.seq;
    header_op.llid = request.llid;
    header_op.length = request.length;
    header_op.stamp = request.stamp;
    header_op.time_a = request.burst_time;
    header_op.time_b = request.end_time;
    header_found_known = from_waiting;
    header_op.found = found[channel];
    {header_op.found_early, header_op.found_overrun} = waiting_check[channel];
  end

  always_comb begin
    issue_op = header_op;
    issue_kind = OP_NONE;
    if (issue_grant) begin
      issue_kind = OP_GRANT;
      issue_op = '0;
      issue_op.llid = head_llid;
      issue_op.time_a = head_start;
      issue_op.time_b = {15'd0, head_length};
    end else if (issue_inspect) begin
      issue_kind = OP_INSPECT;
      issue_op = '0;
      issue_op.llid = inspect_llid;
    end else if ((issue_waiting | issue_header) != '0) begin
      issue_kind = OP_HEADER;
    end
  end

  // C0 lookup: the address register
  operation_kind_t c0_kind;
  operation_t      c0_op;
  logic            c0_found_known;
  logic            c0_clk;
  logic            lookup_clk;
  logic [8:0]      c0_lookup_llid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_kind <= OP_NONE;
    end else begin
      c0_kind <= issue_kind;
    end
  end

  uta_clock_gate u_gate_c0 (.clk(clk), .enable(issue_kind != OP_NONE), .test_enable(scan_en), .gclk(c0_clk));

  always_ff @(posedge c0_clk) begin
    c0_op <= issue_op;
    c0_found_known <= header_found_known;
  end

  // A copy of the LLID for the FCS engine's lane-0 capture and restart flag, apart from the macro
  // address fanout
  uta_clock_gate u_gate_lookup (
    .clk(clk), .enable(issue_kind == OP_HEADER), .test_enable(scan_en), .gclk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    c0_lookup_llid <= issue_op.llid;
  end

  assign lookup_valid = c0_kind == OP_HEADER;
  assign lookup_llid = c0_lookup_llid;

  // Context macros: lane L, bank B
  logic [3:0][1:0]       ram_write;
  logic [3:0][1:0][7:0]  ram_write_row;
  logic [3:0][1:0][31:0] ram_write_data;
  logic [3:0][1:0]       ram_read;
  logic [3:0][1:0][31:0] ram_read_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (lane == 0) begin
          ram_read[lane][bank] = (c0_kind == OP_HEADER) && (c0_op.llid[8] == bank[0]);
        end else begin
          ram_read[lane][bank] = (c0_kind != OP_NONE) && (c0_op.llid[8] == bank[0]);
        end
      end
    end
  end

  uta_sram_256x32 u_ram_lane0_bank0 (
    .clk(clk), .wr_en(ram_write[0][0]), .wr_addr(ram_write_row[0][0]), .wr_data(ram_write_data[0][0]),
    .rd_en(ram_read[0][0]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[0][0])
  );
  uta_sram_256x32 u_ram_lane0_bank1 (
    .clk(clk), .wr_en(ram_write[0][1]), .wr_addr(ram_write_row[0][1]), .wr_data(ram_write_data[0][1]),
    .rd_en(ram_read[0][1]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[0][1])
  );
  uta_sram_256x32 u_ram_lane1_bank0 (
    .clk(clk), .wr_en(ram_write[1][0]), .wr_addr(ram_write_row[1][0]), .wr_data(ram_write_data[1][0]),
    .rd_en(ram_read[1][0]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[1][0])
  );
  uta_sram_256x32 u_ram_lane1_bank1 (
    .clk(clk), .wr_en(ram_write[1][1]), .wr_addr(ram_write_row[1][1]), .wr_data(ram_write_data[1][1]),
    .rd_en(ram_read[1][1]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[1][1])
  );
  uta_sram_256x32 u_ram_lane2_bank0 (
    .clk(clk), .wr_en(ram_write[2][0]), .wr_addr(ram_write_row[2][0]), .wr_data(ram_write_data[2][0]),
    .rd_en(ram_read[2][0]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[2][0])
  );
  uta_sram_256x32 u_ram_lane2_bank1 (
    .clk(clk), .wr_en(ram_write[2][1]), .wr_addr(ram_write_row[2][1]), .wr_data(ram_write_data[2][1]),
    .rd_en(ram_read[2][1]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[2][1])
  );
  uta_sram_256x32 u_ram_lane3_bank0 (
    .clk(clk), .wr_en(ram_write[3][0]), .wr_addr(ram_write_row[3][0]), .wr_data(ram_write_data[3][0]),
    .rd_en(ram_read[3][0]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[3][0])
  );
  uta_sram_256x32 u_ram_lane3_bank1 (
    .clk(clk), .wr_en(ram_write[3][1]), .wr_addr(ram_write_row[3][1]), .wr_data(ram_write_data[3][1]),
    .rd_en(ram_read[3][1]), .rd_addr(c0_op.llid[7:0]), .rd_data(ram_read_data[3][1])
  );

  // C1 read; the search result of a header issued from M0 arrives now
  operation_kind_t c1_kind;
  operation_t      c1_op;
  logic            c1_override_valid;
  logic [31:0]     c1_override_state;
  logic            c1_restart;
  logic [3:0]      c1_match;
  logic            c1_clk;
  operation_t      c0_searched;

  always_comb begin
    c0_searched = c0_op;
    if (!c0_found_known) begin
      c0_searched.found = found[c0_op.channel];
      {c0_searched.found_early, c0_searched.found_overrun} =
        grant_check(c0_op.time_a, c0_op.time_b, found_start[c0_op.channel], found_length[c0_op.channel]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_kind <= OP_NONE;
    end else begin
      c1_kind <= c0_kind;
    end
  end

  uta_clock_gate u_gate_c1 (.clk(clk), .enable(c0_kind != OP_NONE), .test_enable(scan_en), .gclk(c1_clk));

  always_ff @(posedge c1_clk) begin
    c1_op <= c0_searched;
    c1_override_valid <= override_valid;
    c1_override_state <= override_state;
    c1_restart <= restart_flag;
    c1_match <= update_match(c0_op.llid, updates_next);
  end

  assign c1_tag = '{valid: c1_kind == OP_HEADER, channel: c1_op.channel, seq: c1_op.seq};

  // The restart flag is read in C0, so that its 512-way select has a whole cycle. A restart or a drain
  // of the LLID at the end of C0, which the read misses, is in the override already.
  assign restart_llid = c0_lookup_llid;

  // C2 forwarding
  operation_kind_t c2_kind;
  operation_t      c2_op;
  context_t        c2_read;
  logic [3:0]      c2_forward;
  logic            c2_clk;
  operation_kind_t c3_kind;
  operation_t      c3_op;
  context_t        c3_context;
  context_t        c3_modified;
  operation_kind_t c4_kind;
  logic [8:0]      c4_llid;
  context_t        c4_context;
  logic            history_valid;
  logic [8:0]      history_llid;
  context_t [1:0]  history_context;
  logic [2:0]      c1_take;
  logic [3:0]      c2_match;
  logic [31:0]     c1_lane0;

  assign c1_take = newest_of(c1_match, updates);

  always_comb begin
    if (c1_override_valid) begin
      c1_lane0 = c1_override_state;
    end else if (c1_restart) begin
      c1_lane0 = SEED_INIT;
    end else begin
      c1_lane0 = c1_op.llid[8] ? ram_read_data[0][1] : ram_read_data[0][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_kind <= OP_NONE;
    end else begin
      c2_kind <= c1_kind;
    end
  end

  uta_clock_gate u_gate_c2 (.clk(clk), .enable(c1_kind != OP_NONE), .test_enable(scan_en), .gclk(c2_clk));

  // Read data came after the falling edge, so only the bank select and the newer states stand before this register
  always_ff @(posedge c2_clk) begin
    c2_op <= c1_op;
    c2_match <= update_match(c1_op.llid, updates_next);
    c2_read <= c1_op.llid[8] ? {ram_read_data[3][1], ram_read_data[2][1], ram_read_data[1][1]}
                             : {ram_read_data[3][0], ram_read_data[2][0], ram_read_data[1][0]};
    c2_lane0 <= newest_or(c1_take, crc_a, crc_b, c1_lane0);
    c2_forward[3] <= writes(c2_kind) && (c2_op.llid == c1_op.llid);
    c2_forward[2] <= writes(c3_kind) && (c3_op.llid == c1_op.llid);
    c2_forward[1] <= writes(c4_kind) && (c4_llid == c1_op.llid);
    c2_forward[0] <= history_valid && (history_llid == c1_op.llid);
  end

  // Copies of C2's lane 0 for the FCS engine, which may start a slot from one. Each drives a third of
  // the 32 tree inputs that take it, which keeps buffering off the X0 path. The engine says which
  // copy to load, so they cannot be merged.
  for (genvar copy = 0; copy < 3; copy++) begin : g_c2_start
    logic        start_clk;
    logic [31:0] stored;

    uta_clock_gate u_gate (.clk(clk), .enable(c2_lane0_load[copy]), .test_enable(scan_en), .gclk(start_clk));

    always_ff @(posedge start_clk) begin
      stored <= newest_or(c1_take, crc_a, crc_b, c1_lane0);
    end

    assign c2_lane0_start[copy] = stored;
  end

  assign c2_tag = '{valid: c2_kind == OP_HEADER, channel: c2_op.channel, seq: c2_op.seq};
  assign c2_llid = c2_op.llid;

  // C3 modify
  context_t    c2_newest_context;
  logic [2:0]  c2_take;
  logic [31:0] c3_lane0;
  logic        c3_clk;

  always_comb begin
    if (c2_forward[3]) begin
      c2_newest_context = c3_modified;
    end else if (c2_forward[2]) begin
      c2_newest_context = c4_context;
    end else if (c2_forward[1]) begin
      c2_newest_context = history_context[0];
    end else if (c2_forward[0]) begin
      c2_newest_context = history_context[1];
    end else begin
      c2_newest_context = c2_read;
    end
  end

  assign c2_take = newest_of(c2_match, updates);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_kind <= OP_NONE;
    end else begin
      c3_kind <= c2_kind;
    end
  end

  uta_clock_gate u_gate_c3 (.clk(clk), .enable(c2_kind != OP_NONE), .test_enable(scan_en), .gclk(c3_clk));

  always_ff @(posedge c3_clk) begin
    c3_op <= c2_op;
    c3_context <= c2_newest_context;
    c3_lane0 <= newest_or(c2_take, crc_a, crc_b, c2_lane0);
  end

  always_comb begin
    c3_modified = c3_context;
    if (c3_kind == OP_HEADER) begin
      c3_modified.byte_count = c3_context.byte_count + 24'(c3_op.length);
      c3_modified.last_time = c3_op.stamp[23:0];
    end
    if (c3_kind == OP_GRANT) begin
      c3_modified.start = c3_op.time_a;
      c3_modified.length = c3_op.time_b[15:0];
      c3_modified.valid = 1'b1;
    end
  end

  // Grant verdicts: a queued grant found by the search wins over the context's own
  always_comb begin
    result.valid = c3_kind == OP_HEADER;
    result.channel = c3_op.channel;
    result.seq = c3_op.seq;
    result.llid = c3_op.llid;
    result.lane0 = c3_lane0;
    result.stamp = c3_op.stamp;
    if (c3_op.found) begin
      result.early = c3_op.found_early;
      result.overrun = c3_op.found_overrun;
      result.no_grant = 1'b0;
    end else if (c3_context.valid) begin
      {result.early, result.overrun} = grant_check(c3_op.time_a, c3_op.time_b, c3_context.start, c3_context.length);
      result.no_grant = 1'b0;
    end else begin
      result.early = 1'b0;
      result.overrun = 1'b0;
      result.no_grant = 1'b1;
    end
  end

  assign grant_event = c3_kind == OP_GRANT;
  assign grant_replaced_event = (c3_kind == OP_GRANT) & c3_context.valid;

  // C4 write and the write history
  logic c4_clk;
  logic history0_clk;
  logic history1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_kind <= OP_NONE;
      history_valid <= 1'b0;
    end else begin
      c4_kind <= c3_kind;
      history_valid <= writes(c4_kind);
    end
  end

  uta_clock_gate u_gate_c4 (.clk(clk), .enable(c3_kind != OP_NONE), .test_enable(scan_en), .gclk(c4_clk));
  uta_clock_gate u_gate_history0 (.clk(clk), .enable(writes(c4_kind)), .test_enable(scan_en), .gclk(history0_clk));
  uta_clock_gate u_gate_history1 (.clk(clk), .enable(history_valid), .test_enable(scan_en), .gclk(history1_clk));

  always_ff @(posedge c4_clk) begin
    c4_llid <= c3_op.llid;
    c4_context <= c3_modified;
  end

  // The older history register needs no index, since C1 compares it one cycle ahead
  always_ff @(posedge history0_clk) begin
    history_llid <= c4_llid;
    history_context[0] <= c4_context;
  end

  always_ff @(posedge history1_clk) begin
    history_context[1] <= history_context[0];
  end

  assign inspect_done = c4_kind == OP_INSPECT;
  assign inspect_data = c4_context;

  // Port 0: the sweep, then C4 on lanes 1 to 3 and the FCS engine's write buffer on lane 0
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (sweep_active) begin
        for (int lane = 0; lane < 4; lane++) begin
          ram_write[lane][bank] = 1'b1;
          ram_write_row[lane][bank] = sweep_row;
          ram_write_data[lane][bank] = (lane == 0) ? SEED_INIT : 32'd0;
        end
      end else begin
        ram_write[0][bank] = lane0_write[bank];
        ram_write_row[0][bank] = lane0_write_row[bank];
        ram_write_data[0][bank] = lane0_write_data[bank];
        for (int lane = 1; lane < 4; lane++) begin
          ram_write[lane][bank] = writes(c4_kind) && (c4_llid[8] == bank[0]);
          ram_write_row[lane][bank] = c4_llid[7:0];
          ram_write_data[lane][bank] = c4_context[32*(lane-1) +: 32];
        end
      end
    end
  end

endmodule
