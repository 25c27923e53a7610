// Event counters
module uta_counters
  import uta_pkg::COUNTERS;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [COUNTERS-1:0][2:0] count_add,
  input  logic [COUNTERS-1:0]      clear,
  input  logic [3:0]               read_index,
  output logic [31:0]              read_value,
  output logic [COUNTERS-1:0]      counted
);

  logic [COUNTERS-1:0][31:0] values;

  // Events come from all over the block, some late in their cycle, so they are registered
  // before the adders and the interrupt flags. The clears are registered with them to keep
  // the two in step.
  logic [COUNTERS-1:0][2:0] add;
  logic [COUNTERS-1:0]      clear_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add <= '0;
      clear_held <= '0;
    end else begin
      add <= count_add;
      clear_held <= clear;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        gclk;
    logic [31:0] count;
    logic [31:0] sum;

    assign counted[i] = |add[i];
    assign sum = count + 32'(add[i]);

    // The gate also opens in reset, so that a reset held from power-up reaches the counter
    uta_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|add[i]) | clear_held[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // A clear keeps the events of its own cycle. It only picks the result, so it stays
    // off the carry chain.
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        count <= 32'd0;
      else if (clear_held[i])
        count <= 32'(add[i]);
      else
        count <= sum;
    end

    assign values[i] = count;
  end

  // Read port
  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_index == 4'(i))
        read_value = values[i];
    end
  end

endmodule
