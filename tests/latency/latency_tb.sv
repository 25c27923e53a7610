// Context loop and FCS update latency, measured on the RTL
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD_NS = 12.8;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real FABRIC_PHASE_NS = 3.1;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int  WAIT_STATE_LIMIT = 64;

  localparam logic [11:0] ADDRESS_DOMAIN = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_CTX_SELECT = 12'h020;
  localparam logic [11:0] ADDRESS_CTX_BYTES = 12'h024;
  localparam logic [11:0] ADDRESS_CTX_TIME = 12'h028;

  // Envelopes of the context loop use bank 1, the long frame bank 0
  localparam logic [8:0] LOOP_LLID_BASE = 9'h140;
  localparam int         FIRST_LENGTH = 6;
  localparam int         SECOND_LENGTH = 3;
  localparam logic [8:0] FRAME_LLID = 9'h0A5;
  localparam int         FRAME_WORDS = 31;
  localparam int         FRAME_LENGTH = 8 + 16 * (FRAME_WORDS - 1);

  int loop_limit = 5;
  int update_limit = 1;

  initial begin
    void'($value$plusargs("loop_limit=%d", loop_limit));
    void'($value$plusargs("update_limit=%d", update_limit));
  end

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // Design under test
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic [127:0] ch0_data = '0;
  logic         ch0_valid = 1'b0;
  logic         ch0_burst = 1'b0;
  logic [1:0]   ch0_eh = '0;
  logic [31:0]  gate_time = '0;
  logic [31:0]  rec_data;
  logic         rec_valid;
  logic         rec_last;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // Both resets fall just after time 0 while test_mode bypasses the reset synchronizers. Flops
  // start at 0 in a two-state simulator, and an asynchronous reset acts only on an edge.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
  end

  uta dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ch0_data     (ch0_data),
    .ch0_valid    (ch0_valid),
    .ch0_burst    (ch0_burst),
    .ch0_eh       (ch0_eh),
    .ch1_data     ('0),
    .ch1_valid    (1'b0),
    .ch1_burst    (1'b0),
    .ch1_eh       (2'b00),
    .gate_valid   (1'b0),
    .gate_llid    (16'd0),
    .gate_start   (32'd0),
    .gate_length  (16'd0),
    .gate_time    (gate_time),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_ready    (1'b1),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'b010),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  // Errors
  int error_count = 0;

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at core cycle %0d: %s", cycle, message);
  endtask

  // Core cycles; cycle k lies between rising edges k and k + 1
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    gate_time <= #(INPUT_DELAY_NS) gate_time + 32'd1;
  end

  // Envelope header with its HCS (CRC-8, x^8 + x^2 + x + 1, bit 55 first)
  function automatic logic [63:0] envelope_header(input logic [15:0] llid, input int length, input bit frame_end);
    logic [55:0] fields;
    logic [7:0]  check;
    fields = {25'd0, frame_end, 14'(length), llid};
    check = '0;
    for (int index = 55; index >= 0; index--)
      check = {check[6:0], 1'b0} ^ ((check[7] ^ fields[index]) ? 8'h07 : 8'h00);
    return {check, fields};
  endfunction

  // CRC-32 of IEEE 802.3 over a byte queue, with the final inversion
  function automatic logic [31:0] frame_check(input logic [7:0] bytes[$]);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (bytes[index]) begin
      state = state ^ {24'd0, bytes[index]};
      for (int step = 0; step < 8; step++)
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return ~state;
  endfunction

  // Channel 0 stimulus, presented after a rising edge and sampled at the next one
  task automatic present(input logic valid, input logic burst, input logic [1:0] header, input logic [127:0] data);
    @(posedge core_clk);
    #(INPUT_DELAY_NS);
    ch0_valid = valid;
    ch0_burst = burst;
    ch0_eh = header;
    ch0_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) present(1'b0, 1'b0, 2'b00, '0);
  endtask

  // One-word envelope: header in lane 0, its payload of up to 8 bytes in lane 1
  task automatic short_envelope(input logic [8:0] llid, input int length, input bit frame_end,
                                input logic [63:0] payload);
    present(1'b1, 1'b1, 2'b01, {payload, envelope_header({7'd0, llid}, length, frame_end)});
  endtask

  // AHB-Lite master with a single slave, called right after a fabric edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    int wait_states = 0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    forever begin
      @(negedge fabric_clk);
      if (hreadyout)
        break;
      if (++wait_states > WAIT_STATE_LIMIT) begin
        report_error($sformatf("AHB access to %03h not completed", address));
        break;
      end
    end
    read_data = hrdata;
    response = hresp;
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    hwdata = '0;
    if (response)
      report_error($sformatf("ERROR response at %03h", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, '0, data, response);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        response;
    ahb_transfer(1'b1, address, data, unused, response);
  endtask

  // Records
  logic [31:0] record_word0 [$];
  logic [31:0] record_word1 [$];
  logic [31:0] first_word;

  always @(negedge core_clk) begin
    if (rec_valid) begin
      if (!rec_last)
        first_word = rec_data;
      else begin
        record_word0.push_back(first_word);
        record_word1.push_back(rec_data);
      end
    end
  end

  // Context loop probes: lookups and writes of the row under test at the lane 1 to 3 macros of bank 1
  logic [7:0] loop_row = '0;
  bit         loop_probing = 1'b0;
  int         lookup_cycles [$];
  int         write_cycles [$];
  int         lookup_lanes [$];
  int         write_lanes [$];

  logic [2:0]      lookup_enable;
  logic [2:0][7:0] lookup_row;
  logic [2:0]      write_enable;
  logic [2:0][7:0] write_row;

  assign lookup_enable = {dut.u_context.u_ram_lane3_bank1.rd_en, dut.u_context.u_ram_lane2_bank1.rd_en,
                          dut.u_context.u_ram_lane1_bank1.rd_en};
  assign lookup_row = {dut.u_context.u_ram_lane3_bank1.rd_addr, dut.u_context.u_ram_lane2_bank1.rd_addr,
                       dut.u_context.u_ram_lane1_bank1.rd_addr};
  assign write_enable = {dut.u_context.u_ram_lane3_bank1.wr_en, dut.u_context.u_ram_lane2_bank1.wr_en,
                         dut.u_context.u_ram_lane1_bank1.wr_en};
  assign write_row = {dut.u_context.u_ram_lane3_bank1.wr_addr, dut.u_context.u_ram_lane2_bank1.wr_addr,
                      dut.u_context.u_ram_lane1_bank1.wr_addr};

  always @(negedge core_clk) begin
    if (loop_probing) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (lookup_enable[lane] && lookup_row[lane] == loop_row) begin
          lookup_cycles.push_back(cycle);
          lookup_lanes.push_back(lane);
        end
        if (write_enable[lane] && write_row[lane] == loop_row) begin
          write_cycles.push_back(cycle);
          write_lanes.push_back(lane);
        end
      end
    end
  end

  // FCS probes: every update of slot A, which carries channel 0
  bit          slot_probing = 1'b0;
  int          slot_cycle [$];
  logic [31:0] slot_start [$];
  logic [31:0] slot_state [$];

  always @(negedge core_clk) begin
    if (slot_probing && dut.u_fcs.x0_stream[0].count != '0) begin
      slot_cycle.push_back(cycle);
      slot_start.push_back(dut.u_fcs.u_slot_a.late_select != '0 ? dut.u_fcs.u_slot_a.late_start
                                                                : dut.u_fcs.u_slot_a.start);
      slot_state.push_back(dut.u_fcs.u_slot_a.state);
    end
  end

  // Context loop at one lookup spacing. The first operation's loop runs from its lookup to
  // the cycle after its write, when the macro holds the new lanes.
  int context_loop_cycles = 0;

  task automatic context_loop(input int spacing);
    logic [8:0]  llid;
    logic [31:0] second_stamp;
    logic [31:0] bytes;
    logic [31:0] last_time;
    int          first_lookup;
    int          second_lookup;
    int          first_write;
    int          loop;

    llid = LOOP_LLID_BASE + 9'(spacing);
    loop_row = llid[7:0];
    lookup_cycles.delete();
    write_cycles.delete();
    lookup_lanes.delete();
    write_lanes.delete();
    loop_probing = 1'b1;

    short_envelope(llid, FIRST_LENGTH, 1'b0, 64'h0000_1111_2222_3333);
    if (spacing > 1)
      idle(spacing - 1);
    short_envelope(llid, SECOND_LENGTH, 1'b0, 64'h0000_0000_0044_5566);
    @(negedge core_clk);
    second_stamp = gate_time;
    idle(20);
    loop_probing = 1'b0;

    // Lanes 2 and 3 must show the same cycles as lane 1
    for (int lane = 0; lane < 3; lane++) begin
      int lookups [$];
      int writes [$];
      foreach (lookup_cycles[index])
        if (lookup_lanes[index] == lane)
          lookups.push_back(lookup_cycles[index]);
      foreach (write_cycles[index])
        if (write_lanes[index] == lane)
          writes.push_back(write_cycles[index]);
      if (lookups.size() != 2 || writes.size() != 2) begin
        report_error($sformatf("spacing %0d, lane %0d: %0d lookups and %0d writes of row %02h, expected 2 each",
                               spacing, lane + 1, lookups.size(), writes.size(), loop_row));
        continue;
      end
      if (lane == 0) begin
        first_lookup = lookups[0];
        second_lookup = lookups[1];
        first_write = writes[0];
      end else if (lookups[0] != first_lookup || lookups[1] != second_lookup || writes[0] != first_write)
        report_error($sformatf("spacing %0d, lane %0d: lookups in %0d and %0d, write in %0d, unlike lane 1",
                               spacing, lane + 1, lookups[0], lookups[1], writes[0]));
    end

    loop = first_write + 1 - first_lookup;
    if (loop > context_loop_cycles)
      context_loop_cycles = loop;
    if (second_lookup - first_lookup != spacing)
      report_error($sformatf("spacing %0d: lookups in cycles %0d and %0d", spacing, first_lookup, second_lookup));
    $display("spacing %0d: lookups in cycles %0d and %0d, first write in cycle %0d, loop %0d cycles",
             spacing, first_lookup, second_lookup, first_write, loop);

    // The later operation saw the update when the byte count holds both lengths
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    ahb_write(ADDRESS_CTX_SELECT, {23'd0, llid});
    ahb_read(ADDRESS_CTX_BYTES, bytes);
    ahb_read(ADDRESS_CTX_TIME, last_time);
    if (bytes[23:0] != 24'(FIRST_LENGTH + SECOND_LENGTH) || last_time[23:0] != second_stamp[23:0])
      report_error($sformatf("spacing %0d: LLID %03h holds %0d bytes and last time %06h, expected %0d and %06h",
                             spacing, llid, bytes[23:0], last_time[23:0], FIRST_LENGTH + SECOND_LENGTH,
                             second_stamp[23:0]));
  endtask

  // One long frame of 31 words with payload in consecutive cycles. A good single-word frame ahead
  // of it clears the skip flag that the reset set, so that the long frame gets a verdict.
  int fcs_update_cycles = 0;

  task automatic fcs_update();
    logic [7:0]   priming [$];
    logic [7:0]   payload [$];
    logic [31:0]  fcs;
    logic [127:0] word;
    int           run_first;
    int           run_length;
    int           length;
    int           found;

    for (int index = 0; index < FRAME_LENGTH - 4; index++)
      payload.push_back(8'((index * 37 + 11) % 256));
    fcs = frame_check(payload);
    for (int index = 0; index < 4; index++)
      payload.push_back(fcs[8*index +: 8]);

    for (int index = 0; index < 4; index++)
      priming.push_back(8'(8'hA0 + index));
    fcs = frame_check(priming);
    short_envelope(FRAME_LLID, 8, 1'b1, {fcs, priming[3], priming[2], priming[1], priming[0]});
    idle(12);

    slot_probing = 1'b1;
    for (int index = 0; index < 8; index++)
      word[64 + 8*index +: 8] = payload[index];
    word[63:0] = envelope_header({7'd0, FRAME_LLID}, FRAME_LENGTH, 1'b1);
    present(1'b1, 1'b1, 2'b01, word);
    for (int number = 1; number < FRAME_WORDS; number++) begin
      for (int index = 0; index < 16; index++)
        word[8*index +: 8] = payload[8 + 16*(number - 1) + index];
      present(1'b1, 1'b0, 2'b00, word);
    end
    idle(20);
    slot_probing = 1'b0;

    // The frame's updates are one run of consecutive cycles; each later one must start from
    // the state that the slot made in the cycle before
    run_first = 0;
    run_length = 0;
    length = 0;
    foreach (slot_cycle[index]) begin
      length = (index > 0 && slot_cycle[index] == slot_cycle[index - 1] + 1) ? length + 1 : 1;
      if (length > run_length) begin
        run_length = length;
        run_first = index - length + 1;
      end
    end
    if (run_length != FRAME_WORDS)
      report_error($sformatf("slot A made %0d updates in a row, expected %0d", run_length, FRAME_WORDS));

    for (int index = run_first + 1; index < run_first + run_length; index++) begin
      found = -1;
      for (int earlier = index - 1; earlier >= run_first; earlier--)
        if (slot_state[earlier] == slot_start[index]) begin
          found = earlier;
          break;
        end
      if (found < 0)
        report_error($sformatf("slot A starts from %08h in cycle %0d, a state it never made", slot_start[index],
                               slot_cycle[index]));
      else if (slot_cycle[index] - slot_cycle[found] > fcs_update_cycles)
        fcs_update_cycles = slot_cycle[index] - slot_cycle[found];
    end
    if (run_length > 0)
      $display("slot A: %0d updates in cycles %0d to %0d", run_length, slot_cycle[run_first],
               slot_cycle[run_first + run_length - 1]);
  endtask

  // Records: two of each loop LLID, the single-word frame and the long frame
  task automatic check_records();
    int expected_count;
    expected_count = 2 * 5 + 2;
    if (record_word1.size() != expected_count) begin
      report_error($sformatf("%0d records, expected %0d", record_word1.size(), expected_count));
      return;
    end
    for (int spacing = 1; spacing <= 5; spacing++)
      for (int second = 0; second < 2; second++) begin
        logic [31:0] word1;
        word1 = record_word1[2 * (spacing - 1) + second];
        if (word1[10:2] != LOOP_LLID_BASE + 9'(spacing) || word1[24:11] != 14'(second ? SECOND_LENGTH : FIRST_LENGTH)
            || word1[30] != 1'b0)
          report_error($sformatf("record %08h %08h of spacing %0d", record_word0[2 * (spacing - 1) + second],
                                 word1, spacing));
      end
    // The reset rule gives the single-word frame no verdict, and any verdict but bad leaves the LLID clean
    if (record_word1[10][10:2] != FRAME_LLID || record_word1[10][26:25] == 2'd2)
      report_error($sformatf("single-word frame record %08h, expected verdict none", record_word1[10]));
    else if (record_word1[10][26:25] != 2'd0)
      $display("note: single-word frame after reset reports verdict %0d, where the reset rule gives none",
               record_word1[10][26:25]);
    if (record_word1[11][10:2] != FRAME_LLID || record_word1[11][24:11] != 14'(FRAME_LENGTH)
        || record_word1[11][26:25] != 2'd1)
      report_error($sformatf("long frame record %08h, expected %0d bytes and verdict good", record_word1[11],
                             FRAME_LENGTH));
    else
      $display("long frame: record %08h, %0d bytes, verdict good", record_word1[11], FRAME_LENGTH);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;

    repeat (4) @(posedge core_clk);
    #(INPUT_DELAY_NS);
    core_rst_n = 1'b1;

    repeat (8) @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    fabric_rst_n = 1'b1;
    repeat (2) @(posedge fabric_clk);
    #(INPUT_DELAY_NS);

    // Wait for the core domain and the end of the sweep
    do
      ahb_read(ADDRESS_DOMAIN, data);
    while (data[0] && cycle < 100);
    do
      ahb_read(ADDRESS_STATUS, data);
    while (data[20] && cycle < 1000);
    if (data[20])
      report_error("sweep still running");

    for (int spacing = 1; spacing <= 5; spacing++)
      context_loop(spacing);
    fcs_update();
    idle(40);
    check_records();

    $display("FIGURE context_loop_cycles %0d", context_loop_cycles);
    $display("FIGURE fcs_update_cycles %0d", fcs_update_cycles);
    if (context_loop_cycles > loop_limit)
      report_error($sformatf("context loop of %0d cycles, limit %0d", context_loop_cycles, loop_limit));
    if (fcs_update_cycles > update_limit)
      report_error($sformatf("FCS update of %0d cycles, limit %0d", fcs_update_cycles, update_limit));
    if (error_count == 0)
      $display("LATENCY PASS: context loop %0d <= %0d, FCS update %0d <= %0d", context_loop_cycles, loop_limit,
               fcs_update_cycles, update_limit);
    else begin
      $display("LATENCY FAIL: %0d errors", error_count);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("LATENCY FAIL: time-out");
    $fatal(1);
  end

endmodule
