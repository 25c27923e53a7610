// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int   CHAINS = 8;
  localparam real  SHIFT_PERIOD_NS = 40.0;
  localparam int   CHECKED_BITS = 256;
  localparam int   SLACK_CYCLES = 64;
  localparam int   ERROR_LIMIT = 5;
  localparam int   MAX_CYCLES = 8192;

  // Both clocks from the tester at the shift period, in phase
  logic clock = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  uta dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .fabric_clk   (clock),
    .fabric_rst_n (1'b1),
    .ch0_data     ('0),
    .ch0_valid    (1'b0),
    .ch0_burst    (1'b0),
    .ch0_eh       ('0),
    .ch1_data     ('0),
    .ch1_valid    (1'b0),
    .ch1_burst    (1'b0),
    .ch1_eh       ('0),
    .gate_valid   (1'b0),
    .gate_llid    ('0),
    .gate_start   ('0),
    .gate_length  ('0),
    .gate_time    ('0),
    .rec_data     (),
    .rec_valid    (),
    .rec_last     (),
    .rec_ready    (1'b1),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (),
    .hresp        (),
    .hrdata       (),
    .irq          (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain lengths, from the stitching report
  int length [CHAINS];
  int longest;
  int cycles;
  int given;

  // One pseudo-random bit stream per chain
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // A shift count of n puts the bit sent in cycle c on scan_out in cycle
  // c + n - 1. The count fits when every bit from then on arrived intact.
  function automatic int wrong_bits(int chain, int count, bit first_only);
    int wrong = 0;
    for (int cycle = count - 1; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== sent[chain][cycle - count + 1]) begin
        wrong++;
        if (first_only) begin
          return wrong;
        end
      end
    end
    return wrong;
  endfunction

  int measured [CHAINS];
  int fitting;
  int errors;
  int shown;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + SLACK_CYCLES + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops are longer than this bench takes", longest);
      $finish;
    end

    // New bits go in after each falling edge, and scan_out is sampled just
    // before the next one, half a period after the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain][cycle] = state[chain][0];
      end
      @(posedge clock);
      #(SHIFT_PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(negedge clock);
    end

    // Measure each chain as the one shift count that fits
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fitting = 0;
      measured[chain] = 0;
      for (int count = 1; count <= cycles - CHECKED_BITS + 1; count++) begin
        if (wrong_bits(chain, count, 1'b1) == 0) begin
          fitting++;
          measured[chain] = count;
        end
      end
      errors = wrong_bits(chain, length[chain], 1'b0);
      if (fitting > 1) begin
        $display("chain %0d: length %0d, %0d shift counts fit", chain, length[chain], fitting);
      end else if (fitting == 0) begin
        $display("chain %0d: length %0d, no shift count up to %0d fits, %0d of %0d bits wrong at the listed length",
                 chain, length[chain], cycles - CHECKED_BITS + 1, errors, cycles - length[chain] + 1);
      end else if (measured[chain] != length[chain]) begin
        $display("chain %0d: length %0d, measured %0d, %0d of %0d bits wrong at the listed length",
                 chain, length[chain], measured[chain], errors, cycles - length[chain] + 1);
      end else begin
        $display("chain %0d: length %0d, measured %0d, %0d bits checked, %0d wrong",
                 chain, length[chain], measured[chain], cycles - measured[chain] + 1, errors);
      end
      if (fitting != 1 || measured[chain] != length[chain]) begin
        failed++;
        shown = 0;
        for (int cycle = length[chain] - 1; cycle < cycles && shown < ERROR_LIMIT; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - length[chain] + 1]) begin
            $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, seen[chain][cycle],
                     sent[chain][cycle - length[chain] + 1]);
            shown++;
          end
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift their own length", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
