// Core-domain register file
//
// A request from the AHB slave is taken once its synchronized level is seen high after
// having been seen low, so a request left over from before a core reset is never served.
// The address, write flag and write data are copied on that cycle, the access runs in
// the next one, and the acknowledge follows with the read data held until the request
// falls. A CTX_SELECT write holds the acknowledge back until the inspection is done, and
// a request that falls before then gets no acknowledge at all.
module uta_reg_file
  import uta_pkg::DESKEW_DEPTH;
  import uta_pkg::COUNTERS;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                request_sync,
  input  logic [4:0]          request_address,
  input  logic                request_write,
  input  logic [16:0]         request_data,
  output logic                acknowledge,
  output logic [31:0]         read_data,
  output logic                in_reset,
  output logic                irq_level,

  output logic [1:0]          enable_request,
  output logic [3:0]          delay_request [2],
  input  logic [1:0]          enable_active,
  input  logic [3:0]          delay_active [2],
  input  logic [1:0]          request_pending,
  input  logic                sweep_active,
  input  logic                sweep_done,
  output logic                inspect_request,
  output logic [8:0]          inspect_llid,
  input  logic                inspect_done,
  input  logic [95:0]         inspect_data,
  output logic [COUNTERS-1:0] counter_clear,
  output logic [3:0]          counter_index,
  input  logic [31:0]         counter_value,
  input  logic [COUNTERS-1:0] counted
);

  localparam logic [3:0]  CTRL = 4'd4;
  localparam logic [3:0]  STATUS = 4'd5;
  localparam logic [3:0]  IRQ_STATUS = 4'd6;
  localparam logic [3:0]  IRQ_ENABLE = 4'd7;
  localparam logic [3:0]  CTX_SELECT = 4'd8;
  localparam logic [3:0]  CTX_BYTES = 4'd9;
  localparam logic [3:0]  CTX_TIME = 4'd10;
  localparam logic [3:0]  CTX_GRANT_START = 4'd11;
  localparam logic [3:0]  CTX_GRANT_LENGTH = 4'd12;
  localparam logic [16:0] IRQ_BITS = 17'h1_1FFF;
  localparam logic [3:0]  DELAY_LIMIT = 4'(DESKEW_DEPTH);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    INSPECT
  } state_t;

  state_t state;

  // Reset indication for the fabric's DOMAIN bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_reset <= 1'b1;
    else
      in_reset <= 1'b0;
  end

  // Request capture
  logic armed;
  logic capture;

  assign capture = (state == IDLE) & request_sync & armed & ~acknowledge;

  logic        capture_gclk;
  logic [4:0]  address;
  logic        write;
  logic [16:0] data;

  uta_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    address <= request_address;
    write <= request_write;
    data <= request_data;
  end

  // Access decode
  logic       execute;
  logic       counter_access;
  logic [3:0] index;
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_ctx_select;
  logic       finish;

  assign execute = state == EXECUTE;
  assign counter_access = address[4];
  assign index = address[3:0];
  assign write_ctrl = execute & write & ~counter_access & (index == CTRL);
  assign write_irq_status = execute & write & ~counter_access & (index == IRQ_STATUS);
  assign write_irq_enable = execute & write & ~counter_access & (index == IRQ_ENABLE);
  assign write_ctx_select = execute & write & ~counter_access & (index == CTX_SELECT);
  assign finish = (execute & ~write_ctx_select) | ((state == INSPECT) & inspect_done);

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      inspect_request <= 1'b0;
    end else begin
      if (capture)
        state <= EXECUTE;
      else if (write_ctx_select)
        state <= INSPECT;
      else if (execute | inspect_done)
        state <= IDLE;
      armed <= (armed & ~capture) | ~request_sync;
      acknowledge <= (acknowledge & request_sync) | (finish & ~armed);
      inspect_request <= (inspect_request & ~inspect_done) | write_ctx_select;
    end
  end

  // CTRL. The gates of this and every other bank with a reset value stay open during
  // reset, so that a reset held from power-up, whose line never falls, still sets 0x3.
  logic       ctrl_gclk;
  logic [1:0] enable_field;
  logic [3:0] delay_field [2];

  uta_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (write_ctrl | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable_field <= 2'b11;
      delay_field[0] <= 4'd0;
      delay_field[1] <= 4'd0;
    end else begin
      enable_field <= data[1:0];
      delay_field[0] <= (data[11:8] > DELAY_LIMIT) ? DELAY_LIMIT : data[11:8];
      delay_field[1] <= (data[15:12] > DELAY_LIMIT) ? DELAY_LIMIT : data[15:12];
    end
  end

  assign enable_request = enable_field;
  assign delay_request[0] = delay_field[0];
  assign delay_request[1] = delay_field[1];

  // IRQ_STATUS, where a set in the same cycle beats the clear
  logic        status_gclk;
  logic [16:0] irq_status;
  logic [16:0] irq_set;
  logic [16:0] irq_clear;

  assign irq_set = {sweep_done, 3'd0, counted};
  assign irq_clear = write_irq_status ? (data & IRQ_BITS) : 17'd0;

  uta_clock_gate u_gate_status (
    .clk         (clk),
    .enable      ((|irq_set) | write_irq_status | ~rst_n),
    .test_enable (scan_en),
    .gclk        (status_gclk)
  );

  always_ff @(posedge status_gclk or negedge rst_n) begin
    if (!rst_n)
      irq_status <= 17'd0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  // IRQ_ENABLE
  logic        irq_enable_gclk;
  logic [16:0] irq_enable;

  uta_clock_gate u_gate_irq_enable (
    .clk         (clk),
    .enable      (write_irq_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (irq_enable_gclk)
  );

  always_ff @(posedge irq_enable_gclk or negedge rst_n) begin
    if (!rst_n)
      irq_enable <= 17'd0;
    else
      irq_enable <= data & IRQ_BITS;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_level <= 1'b0;
    else
      irq_level <= |(irq_status & irq_enable);
  end

  // CTX_SELECT
  logic       select_gclk;
  logic [8:0] ctx_select;

  uta_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (write_ctx_select | ~rst_n),
    .test_enable (scan_en),
    .gclk        (select_gclk)
  );

  always_ff @(posedge select_gclk or negedge rst_n) begin
    if (!rst_n)
      ctx_select <= 9'd0;
    else
      ctx_select <= data[8:0];
  end

  assign inspect_llid = ctx_select;

  // Inspection result, lanes 1 to 3
  logic        lanes_gclk;
  logic [31:0] lane1;
  logic [31:0] lane2;
  logic [31:0] lane3;

  uta_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (((state == INSPECT) & inspect_done) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (lanes_gclk)
  );

  always_ff @(posedge lanes_gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane1 <= 32'd0;
      lane2 <= 32'd0;
      lane3 <= 32'd0;
    end else begin
      lane1 <= inspect_data[31:0];
      lane2 <= inspect_data[63:32];
      lane3 <= inspect_data[95:64];
    end
  end

  // Counters
  assign counter_index = index;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_clear
    assign counter_clear[i] = execute & write & counter_access & (index == 4'(i));
  end

  // Read data, held while the acknowledge is high
  logic [31:0] read_value;
  logic        read_gclk;

  always_comb begin
    read_value = 32'd0;
    if (counter_access) begin
      read_value = counter_value;
    end else begin
      case (index)
        CTRL:             read_value = {16'd0, delay_field[1], delay_field[0], 6'd0, enable_field};
        STATUS:           read_value = {11'd0, sweep_active, 2'd0, request_pending, delay_active[1], delay_active[0], 6'd0, enable_active};
        IRQ_STATUS:       read_value = {15'd0, irq_status};
        IRQ_ENABLE:       read_value = {15'd0, irq_enable};
        CTX_SELECT:       read_value = {23'd0, ctx_select};
        CTX_BYTES:        read_value = {8'd0, lane1[23:0]};
        CTX_TIME:         read_value = {8'd0, lane2[15:0], lane1[31:24]};
        CTX_GRANT_START:  read_value = {lane3[31], lane3[14:0], lane2[31:16]};
        CTX_GRANT_LENGTH: read_value = {16'd0, lane3[30:15]};
        default:          read_value = 32'd0;
      endcase
    end
  end

  uta_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (execute & ~write),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  // No reset, so that the data stays stable if a core reset meets a raised acknowledge
  always_ff @(posedge read_gclk) begin
    read_data <= read_value;
  end

endmodule
