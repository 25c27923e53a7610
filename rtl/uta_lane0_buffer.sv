// Lane-0 write buffer.
// Closing envelopes leave their CRC state here until port 0 of the lane-0 macro
// of their bank is free, one write per bank per cycle. An entry is a forwarding
// source until its write has landed. A newer write of the same LLID replaces the
// queued one, and a restart drops it, since the restart flag then stands for
// the state. Restarts take no entry, so writes come at most one per operation
// slot on average, and four entries take the bursts of up to four closes.
module uta_lane0_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             closing,
  input  logic [3:0]       action_write,
  input  logic [3:0]       action_restart,
  input  logic [3:0][8:0]  action_llid,
  input  logic [3:0][31:0] write_state,
  input  logic [8:0]       lookup_llid,
  output logic             lookup_hit,
  output logic [31:0]      lookup_state,
  output logic [1:0]       write,
  output logic [1:0][7:0]  write_row,
  output logic [1:0][31:0] write_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][8:0]  llid;
  logic [ENTRIES-1:0][31:0] state;

  // An entry takes its place and LLID in the close cycle, and its state in the cycle after, from the
  // close's X1 register. In that cycle it already drains and forwards, so its state is bypassed.
  logic [ENTRIES-1:0]       fresh;
  logic [ENTRIES-1:0][1:0]  fresh_port;
  logic [ENTRIES-1:0][31:0] stored;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      state[entry] = fresh[entry] ? write_state[fresh_port[entry]] : stored[entry];
    end
  end

  // Drain
  logic [ENTRIES-1:0] issued;

  always_comb begin
    issued = '0;
    write = '0;
    write_row = '0;
    write_data = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (valid[entry] && llid[entry][8] == bank[0] && !write[bank]) begin
          issued[entry] = 1'b1;
          write[bank] = 1'b1;
          write_row[bank] = llid[entry][7:0];
          write_data[bank] = state[entry];
        end
      end
    end
  end

  // Lookup for the operation in C0, including an entry issued in the same cycle
  always_comb begin
    lookup_hit = 1'b0;
    lookup_state = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && llid[entry] == lookup_llid) begin
        lookup_hit = 1'b1;
        lookup_state = state[entry];
      end
    end
  end

  // New writes and restarts. The actions of a cycle name distinct LLIDs, so each one is matched
  // against the entries as they stand.
  logic [3:0][ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]       renewed;
  logic [ENTRIES-1:0]       dropped;
  logic [ENTRIES-1:0]       free;
  logic [3:0][ENTRIES-1:0]  allocate;
  logic [ENTRIES-1:0]       valid_next;
  logic [ENTRIES-1:0][8:0]  llid_next;
  logic [ENTRIES-1:0]       fresh_next;
  logic [ENTRIES-1:0][1:0]  port_next;

  always_comb begin
    renewed = '0;
    dropped = '0;
    for (int action = 0; action < 4; action++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[action][entry] = valid[entry] && (llid[entry] == action_llid[action]);
        renewed[entry] = renewed[entry] | (match[action][entry] & action_write[action]);
        dropped[entry] = dropped[entry] | (match[action][entry] & action_restart[action]);
      end
    end
    free = ~valid | (issued & ~renewed);
  end

  // A write of a new LLID takes the lowest free entry left
  always_comb begin
    logic [ENTRIES-1:0] available;
    available = free;
    allocate = '0;
    for (int action = 0; action < 4; action++) begin
      if (action_write[action] && match[action] == '0) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (available[entry] && allocate[action] == '0) begin
            allocate[action][entry] = 1'b1;
            available[entry] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      valid_next[entry] = (valid[entry] & ~issued[entry] & ~dropped[entry]) | renewed[entry];
      llid_next[entry] = llid[entry];
      fresh_next[entry] = 1'b0;
      port_next[entry] = fresh_port[entry];
      for (int action = 0; action < 4; action++) begin
        if (allocate[action][entry]) begin
          valid_next[entry] = 1'b1;
          llid_next[entry] = action_llid[action];
        end
        if (allocate[action][entry] || (match[action][entry] && action_write[action])) begin
          fresh_next[entry] = 1'b1;
          port_next[entry] = 2'(action);
        end
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic        valid_state;
    logic        fresh_state;
    logic [1:0]  port_state;
    logic [8:0]  llid_state;
    logic [31:0] stored_state;

    // The gate opens for any close of the cycle rather than for the entry's own action, which comes
    // too late for the gate. It is also open during reset, so that the reset acts where the reset line
    // never falls.
    uta_clock_gate u_gate (
      .clk(clk), .enable(valid[entry] | fresh[entry] | closing | ~rst_n), .test_enable(scan_en), .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_state <= 1'b0;
        fresh_state <= 1'b0;
      end else begin
        valid_state <= valid_next[entry];
        fresh_state <= fresh_next[entry];
      end
    end

    always_ff @(posedge entry_clk) begin
      llid_state <= llid_next[entry];
      port_state <= port_next[entry];
      stored_state <= state[entry];
    end

    assign valid[entry] = valid_state;
    assign fresh[entry] = fresh_state;
    assign fresh_port[entry] = port_state;
    assign llid[entry] = llid_state;
    assign stored[entry] = stored_state;
  end

endmodule
