// Grant checker
//
// Grants are sampled at the notch in G0, stamped with the local cycle and carried
// through G1 and G2 to the tail of a circular queue. A pop only moves the head pointer,
// and the head's age and the queue occupancy are registered a cycle ahead, so the issue
// stage sees the release and priority flags almost straight from flops. Each channel's
// header searches the queue for the newest grant of its LLID that arrived no later than
// the header, and the result is registered.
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
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int DELAY_VALUES = 1 << $bits(delay_max);

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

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
  index_t             head;
  index_t             tail;
  index_t             head_after;
  index_t             tail_after;
  count_t             count;
  logic [DEPTH-1:0]   valid;
  logic [DEPTH-1:0]   valid_next;
  logic               pop;
  logic               full;
  logic               push;
  logic               control_gclk;
  logic               stay_push;
  count_t             stay_count;
  count_t             advance_count;

  assign head_after = (head == index_t'(DEPTH - 1)) ? '0 : head + index_t'(1);
  assign tail_after = (tail == index_t'(DEPTH - 1)) ? '0 : tail + index_t'(1);
  assign pop = head_pop & (count != count_t'(0));
  assign full = (count == count_t'(DEPTH)) & ~pop;
  assign push = g2_valid & ~full;

  // Occupancy after this cycle, without and with a pop
  assign stay_push = g2_valid & (count != count_t'(DEPTH));
  assign stay_count = count + count_t'(stay_push);
  assign advance_count = count - count_t'(1) + count_t'(g2_valid);

  // A full queue that pops writes the new grant over the old head, so the set comes last
  always_comb begin
    valid_next = valid;
    if (pop)
      valid_next[head] = 1'b0;
    if (push)
      valid_next[tail] = 1'b1;
  end

  // The gate also opens in reset, so that a reset held from power-up reaches these flops
  uta_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (push | pop | ~rst_n),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      valid <= '0;
    end else begin
      if (pop)
        head <= head_after;
      if (push)
        tail <= tail_after;
      count <= pop ? advance_count : stay_count;
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grant_overflow_event <= 1'b0;
    else
      grant_overflow_event <= g2_valid & full;
  end

  // Queue entries
  grant_t [DEPTH-1:0] entry;
  logic   [DEPTH-1:0] aged;
  logic   [7:0]       aged_arrival;

  // The 8-bit arrival stamps wrap, and a grant can wait for the whole sweep. An entry
  // that reaches an age of 64 cycles is therefore flagged as older than every header
  // that can still search, and the flag takes the place of its stamp from then on.
  assign aged_arrival = cycle - 8'd64;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   gclk;
    grant_t stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        aged[i] <= 1'b0;
      else if (push & (tail == index_t'(i)))
        aged[i] <= 1'b0;
      else if (valid[i] & (stored.arrival == aged_arrival))
        aged[i] <= 1'b1;
    end

    uta_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail == index_t'(i))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= g2;
    end

    assign entry[i] = stored;
  end

  // Head
  grant_t head_entry;

  assign head_entry = entry[head];
  assign head_valid = count != count_t'(0);
  assign head_llid = head_entry.llid;
  assign head_start = head_entry.start;
  assign head_length = head_entry.length;

  // Release flags and priority level for the next cycle, worked out both with and without
  // a pop. head_pop comes late from the issue stage, so it only picks between the two.
  logic [7:0]              stay_arrival;
  logic [7:0]              advance_arrival;
  logic [7:0]              stay_age;
  logic [7:0]              advance_age;
  logic                    stay_aged;
  logic                    advance_aged;
  logic [DELAY_VALUES-1:0] stay_released;
  logic [DELAY_VALUES-1:0] advance_released;
  logic [DELAY_VALUES-1:0] released;
  logic                    half_full;

  // An empty queue takes the arriving grant as its head
  assign stay_arrival = (count == count_t'(0)) ? g2.arrival : head_entry.arrival;
  assign advance_arrival = (count == count_t'(1)) ? g2.arrival : entry[head_after].arrival;

  // The cycle count advances by one every cycle, so the next cycle's age is taken
  // against cycle + 1
  assign stay_age = cycle + 8'd1 - stay_arrival;
  assign advance_age = cycle + 8'd1 - advance_arrival;
  assign stay_aged = (count != count_t'(0)) & aged[head];
  assign advance_aged = (count != count_t'(1)) & aged[head_after];

  for (genvar d = 0; d < DELAY_VALUES; d++) begin : g_release
    assign stay_released[d] = (stay_count != count_t'(0)) & (stay_aged | (stay_age >= 8'(4 + d)));
    assign advance_released[d] = (advance_count != count_t'(0)) & (advance_aged | (advance_age >= 8'(4 + d)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
      half_full <= 1'b0;
    end else if (pop) begin
      released <= advance_released;
      half_full <= advance_count >= count_t'(DEPTH / 2);
    end else begin
      released <= stay_released;
      half_full <= stay_count >= count_t'(DEPTH / 2);
    end
  end

  assign head_eligible = released[delay_max] & ~sweep_active;
  assign head_priority = head_eligible & half_full;

  // Search, one port per channel. Entries below the tail were written after those at or
  // above it, so the newest match is the highest one below the tail, else the highest
  // one above.
  logic [DEPTH-1:0] below_tail;

  for (genvar i = 0; i < DEPTH; i++) begin : g_below_tail
    assign below_tail[i] = index_t'(i) < tail;
  end

  for (genvar c = 0; c < 2; c++) begin : g_search
    logic [DEPTH-1:0] match;
    logic [DEPTH-1:0] recent;
    logic [DEPTH-1:0] older;
    logic [DEPTH-1:0] newest;
    logic [30:0]      start_select;
    logic [15:0]      length_select;
    logic             gclk;
    logic             hit;
    logic [30:0]      start_held;
    logic [15:0]      length_held;

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
      logic [7:0] lead;

      assign lead = search_arrival[c] - entry[i].arrival;
      assign match[i] = valid[i] & (entry[i].llid == search_llid[c]) & (aged[i] | (lead < 8'd128));
    end

    assign recent = match & below_tail;
    assign older = match & ~below_tail;

    for (genvar i = 0; i < DEPTH; i++) begin : g_newest
      if (i == DEPTH - 1) begin : g_top
        assign newest[i] = recent[i] | (older[i] & (recent == '0));
      end else begin : g_inner
        assign newest[i] = recent[i] ? (recent[DEPTH-1:i+1] == '0)
                                     : older[i] & (older[DEPTH-1:i+1] == '0) & (recent == '0);
      end
    end

    always_comb begin
      start_select = '0;
      length_select = '0;
      for (int i = 0; i < DEPTH; i++) begin
        start_select = start_select | ({31{newest[i]}} & entry[i].start);
        length_select = length_select | ({16{newest[i]}} & entry[i].length);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        hit <= 1'b0;
      else
        hit <= search_valid[c] & (match != '0);
    end

    uta_clock_gate u_gate (
      .clk         (clk),
      .enable      (search_valid[c]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      start_held <= start_select;
      length_held <= length_select;
    end

    assign found[c] = hit;
    assign found_start[c] = start_held;
    assign found_length[c] = length_held;
  end

endmodule
