// Grant checker
//
// Grants are sampled at the notch in G0, stamped with the local cycle and carried
// through G1 and G2 into a queue kept in arrival order, with the head at entry 0.
// The head is offered to the issue stage once both channels' merge words are later
// than its arrival. Each channel's header searches the queue for the newest grant of
// its LLID that arrived no later than the header, and the result is registered.
module uta_grant
  import uta_pkg::GRANT_QUEUE_DEPTH;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        gate_valid,
  input  logic [15:0] gate_llid,
  input  logic [31:0] gate_start,
  input  logic [15:0] gate_length,
  input  logic [7:0]  cycle,
  input  logic [3:0]  delay_max,
  input  logic        sweep_active,

  output logic        head_valid,
  output logic        head_eligible,
  output logic        head_priority,
  output logic [8:0]  head_llid,
  output logic [30:0] head_start,
  output logic [15:0] head_length,
  input  logic        head_pop,

  input  logic [1:0]  search_valid,
  input  logic [8:0]  search_llid [2],
  input  logic [7:0]  search_arrival [2],
  output logic [1:0]  found,
  output logic [30:0] found_start [2],
  output logic [15:0] found_length [2],

  output logic        grant_range_event,
  output logic        grant_overflow_event
);

  localparam int DEPTH = GRANT_QUEUE_DEPTH;

  typedef struct packed {
    logic [8:0]  llid;
    logic [30:0] start;
    logic [15:0] length;
    logic [7:0]  arrival;
  } grant_t;

  // G0 input register
  logic        g0_valid;
  logic [15:0] g0_llid;
  logic [30:0] g0_start;
  logic [15:0] g0_length;
  logic        unused_start_msb;

  // Start bit 31 is not used
  assign unused_start_msb = gate_start[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      g0_valid <= 1'b0;
    else
      g0_valid <= gate_valid;
  end

  always_ff @(posedge clk) begin
    g0_llid <= gate_llid;
    g0_start <= gate_start[30:0];
    g0_length <= gate_length;
  end

  // G1, range check and arrival stamp
  logic   g1_valid;
  logic   g1_range;
  grant_t g1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_range <= 1'b0;
    end else begin
      g1_valid <= g0_valid & (g0_llid[15:9] == 7'd0);
      g1_range <= g0_valid & (g0_llid[15:9] != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    g1.llid <= g0_llid[8:0];
    g1.start <= g0_start;
    g1.length <= g0_length;
    // Sampling cycle here gives the value of the G0 cycle
    g1.arrival <= cycle;
  end

  assign grant_range_event = g1_range;

  // G2
  logic   g2_valid;
  grant_t g2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      g2_valid <= 1'b0;
    else
      g2_valid <= g1_valid;
  end

  always_ff @(posedge clk) begin
    g2 <= g1;
  end

  // Queue control
  grant_t [DEPTH-1:0] entry;
  logic   [DEPTH-1:0] valid;
  logic   [DEPTH-1:0] valid_next;
  logic               pop;
  logic               full;
  logic               push;

  assign pop = head_pop & valid[0];
  assign full = valid[DEPTH-1] & ~pop;
  assign push = g2_valid & ~full;

  always_comb begin
    case ({push, pop})
      2'b10:   valid_next = {valid[DEPTH-2:0], 1'b1};
      2'b01:   valid_next = {1'b0, valid[DEPTH-1:1]};
      default: valid_next = valid;
    endcase
  end

  logic valid_gclk;

  uta_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (push ^ pop),
    .test_enable (scan_en),
    .gclk        (valid_gclk)
  );

  always_ff @(posedge valid_gclk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= valid_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grant_overflow_event <= 1'b0;
    else
      grant_overflow_event <= g2_valid & full;
  end

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   above;
    logic   below;
    logic   take_new;
    logic   shift;
    logic   gclk;
    grant_t next;
    grant_t stored;

    assign above = (i == DEPTH - 1) ? 1'b0 : valid[(i + 1) % DEPTH];
    assign below = (i == 0) ? 1'b1 : valid[(i + DEPTH - 1) % DEPTH];

    // On a pop the newest entry moves down one place, so the new grant lands on it
    assign take_new = push & (pop ? valid[i] & ~above : ~valid[i] & below);
    assign shift = pop & above;
    assign next = take_new ? g2 : entry[(i + 1) % DEPTH];

    uta_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_new | shift),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= next;
    end

    assign entry[i] = stored;
  end

  // Head
  logic [7:0] head_age;
  logic [7:0] release_age;

  assign head_valid = valid[0];
  assign head_llid = entry[0].llid;
  assign head_start = entry[0].start;
  assign head_length = entry[0].length;
  assign head_age = cycle - entry[0].arrival;
  assign release_age = 8'd4 + 8'(delay_max);
  assign head_eligible = valid[0] & (head_age >= release_age) & ~sweep_active;
  assign head_priority = head_eligible & valid[DEPTH/2 - 1];

  // Search, one port per channel
  localparam int LEVELS = $clog2(DEPTH);
  localparam int LEAVES = 1 << LEVELS;

  for (genvar c = 0; c < 2; c++) begin : g_search
    logic [2*LEAVES-1:1] node_hit;
    logic [30:0]         node_start [2*LEAVES];
    logic [15:0]         node_length [2*LEAVES];
    logic                gclk;
    logic                hit;
    logic [30:0]         start_held;
    logic [15:0]         length_held;

    for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
      if (i < DEPTH) begin : g_entry
        logic [7:0] lead;

        assign lead = search_arrival[c] - entry[i].arrival;
        assign node_hit[LEAVES + i] = valid[i] & (entry[i].llid == search_llid[c]) & (lead < 8'd128);
        assign node_start[LEAVES + i] = entry[i].start;
        assign node_length[LEAVES + i] = entry[i].length;
      end else begin : g_pad
        assign node_hit[LEAVES + i] = 1'b0;
        assign node_start[LEAVES + i] = '0;
        assign node_length[LEAVES + i] = '0;
      end
    end

    // Pairwise tree in which the newer entry (higher index) wins
    for (genvar k = 1; k < LEAVES; k++) begin : g_node
      assign node_hit[k] = node_hit[2*k + 1] | node_hit[2*k];
      assign node_start[k] = node_hit[2*k + 1] ? node_start[2*k + 1] : node_start[2*k];
      assign node_length[k] = node_hit[2*k + 1] ? node_length[2*k + 1] : node_length[2*k];
    end

    assign node_start[0] = '0;
    assign node_length[0] = '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        hit <= 1'b0;
      else
        hit <= search_valid[c] & node_hit[1];
    end

    uta_clock_gate u_gate (
      .clk         (clk),
      .enable      (search_valid[c]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      start_held <= node_start[1];
      length_held <= node_length[1];
    end

    assign found[c] = hit;
    assign found_start[c] = start_held;
    assign found_length[c] = length_held;
  end

endmodule
