// Four-state reset check of the synthesized netlist
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 12.8;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real FABRIC_PHASE_NS = 3.1;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  SETTLE_CYCLES = 3;
  localparam int  CHECK_CYCLES = 600;
  localparam int  WAIT_STATE_LIMIT = 64;
  localparam int  ERROR_LIMIT = 10;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_DOMAIN = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h55544101;
  localparam int          STATUS_SWEEP_BIT = 20;

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // The fabric edges are offset so that they never meet core edges
  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // Inputs, known from time 0
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [127:0] ch0_data = '0;
  logic         ch0_valid = 1'b0;
  logic         ch0_burst = 1'b0;
  logic [1:0]   ch0_eh = '0;
  logic [127:0] ch1_data = '0;
  logic         ch1_valid = 1'b0;
  logic         ch1_burst = 1'b0;
  logic [1:0]   ch1_eh = '0;
  logic         gate_valid = 1'b0;
  logic [15:0]  gate_llid = '0;
  logic [31:0]  gate_start = '0;
  logic [15:0]  gate_length = '0;
  logic [31:0]  gate_time = '0;
  logic         rec_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  logic [31:0]  rec_data;
  logic         rec_valid;
  logic         rec_last;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  // Single slave on the bus. An unknown hreadyout is caught by the monitor, and hready stays
  // known, so that the bus never feeds an X back into the slave.
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  uta dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ch0_data     (ch0_data),
    .ch0_valid    (ch0_valid),
    .ch0_burst    (ch0_burst),
    .ch0_eh       (ch0_eh),
    .ch1_data     (ch1_data),
    .ch1_valid    (ch1_valid),
    .ch1_burst    (ch1_burst),
    .ch1_eh       (ch1_eh),
    .gate_valid   (gate_valid),
    .gate_llid    (gate_llid),
    .gate_start   (gate_start),
    .gate_length  (gate_length),
    .gate_time    (gate_time),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_ready    (rec_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Errors
  int error_count = 0;

  // The reduction XOR stands in for $isunknown, which Icarus gets wrong on a concatenation
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // The GATE parser's time runs from time 0
  always @(posedge core_clk) gate_time <= #(INPUT_DELAY_NS) gate_time + 32'd1;

  // Resets
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_checked = 0;
  int fabric_checked = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(INPUT_DELAY_NS);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #(INPUT_DELAY_NS);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    fabric_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    fabric_checking = 1'b1;
  end

  // Control outputs, sampled mid-cycle in their own domain
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if (unknown({rec_valid, rec_last}))
        report_error($sformatf("core cycle %0d: rec_valid %b, rec_last %b", core_checked, rec_valid, rec_last));
      if (unknown(scan_out))
        report_error($sformatf("core cycle %0d: scan_out %b", core_checked, scan_out));
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      fabric_checked++;
      if (unknown({hreadyout, hresp, irq}))
        report_error($sformatf("fabric cycle %0d: hreadyout %b, hresp %b, irq %b",
                               fabric_checked, hreadyout, hresp, irq));
    end
  end

  // AHB-Lite read, called right after a fabric edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    int wait_states = 0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    forever begin
      @(negedge fabric_clk);
      if (hreadyout === 1'b1)
        break;
      if (++wait_states > WAIT_STATE_LIMIT) begin
        report_error($sformatf("read of %03h: hreadyout %b for %0d cycles", address, hreadyout, wait_states));
        break;
      end
    end
    data = hrdata;
    response = hresp;
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic        response;
    ahb_read(address, data, response);
    $display("read %03h: hrdata %h, hresp %b", address, data, response);
    if (unknown(data) || response !== 1'b0 || (data & mask) !== (expected & mask))
      report_error($sformatf("read %03h: hrdata %h, hresp %b, expected %h under mask %h with OKAY",
                             address, data, response, expected, mask));
  endtask

  // Register reads: ID and DOMAIN once the core reset has crossed, STATUS during and after the sweep
  bit reads_done = 1'b0;

  initial begin
    wait (fabric_checking);
    repeat (8) @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    check_read(ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF);
    check_read(ADDRESS_DOMAIN, 32'h00000000, 32'hFFFFFFFF);
    check_read(ADDRESS_STATUS, 32'h1 << STATUS_SWEEP_BIT, 32'h1 << STATUS_SWEEP_BIT);
    wait (core_checked >= CHECK_CYCLES - 20);
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    check_read(ADDRESS_STATUS, 32'h00000003, 32'hFFFFFFFF);
    reads_done = 1'b1;
  end

  // Result
  initial begin
    wait (core_checked >= CHECK_CYCLES && reads_done);
    if (error_count == 0)
      $display("XPROP PASS: control outputs known for %0d core and %0d fabric cycles, register reads correct",
               core_checked, fabric_checked);
    else begin
      $display("XPROP FAIL: %0d errors", error_count);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD_NS * (RESET_CYCLES + CHECK_CYCLES + 400));
    $display("XPROP FAIL: time-out");
    $fatal(1);
  end

endmodule
