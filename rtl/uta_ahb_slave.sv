// AHB-Lite slave and fabric half of the register handshake
//
// ID and DOMAIN are answered here without wait states. Every other mapped word access
// is passed to the core domain over a four-phase request and acknowledge, with hreadyout
// low until the acknowledge arrives. A new request is raised only after the acknowledge
// has been seen low, and a core reset seen during the access ends it with ERROR.
module uta_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        request,
  output logic [4:0]  request_address,
  output logic        request_write,
  output logic [16:0] request_data,
  input  logic        acknowledge_sync,
  input  logic [31:0] core_read_data,
  input  logic        core_in_reset_sync,
  input  logic        irq_sync
);

  localparam logic [31:0] ID_VALUE = 32'h5554_4101;

  typedef enum logic [1:0] {
    IDLE,
    ACK_WAIT,
    HANDSHAKE,
    ERROR
  } state_t;

  state_t state;

  // Only bits that some register keeps are passed on
  logic        unused_htrans_seq;
  logic [14:0] unused_write_bits;

  assign unused_htrans_seq = htrans[0];
  assign unused_write_bits = hwdata[31:17];

  // Address phase decode
  logic take;
  logic word_access;
  logic fabric_register;
  logic core_register;
  logic counter_register;
  logic core_access;
  logic refused;

  assign take = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign fabric_register = haddr[11:3] == 9'd0;
  assign core_register = (haddr[11:6] == 6'd0) & (haddr[5:2] >= 4'd4) & (haddr[5:2] <= 4'd12);
  assign counter_register = (haddr[11:6] == 6'b000100) & (haddr[5:2] <= 4'd12);
  assign core_access = core_register | counter_register;
  assign refused = ~word_access | ~(fabric_register | core_access) | (core_access & core_in_reset_sync);

  // Handshake events
  logic start;
  logic raise;
  logic abort;
  logic finish;

  assign start = (state == IDLE) & take & ~refused & core_access;
  assign raise = (state == ACK_WAIT) & ~core_in_reset_sync & ~acknowledge_sync;
  assign abort = ((state == ACK_WAIT) | (state == HANDSHAKE)) & core_in_reset_sync;
  assign finish = (state == HANDSHAKE) & ~core_in_reset_sync & acknowledge_sync;

  // Control and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take & refused) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (start) begin
            state <= ACK_WAIT;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end

        ACK_WAIT: begin
          if (abort) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (raise) begin
            state <= HANDSHAKE;
            request <= 1'b1;
          end
        end

        HANDSHAKE: begin
          if (abort) begin
            state <= ERROR;
            request <= 1'b0;
            hresp <= 1'b1;
          end else if (finish) begin
            state <= IDLE;
            request <= 1'b0;
            hreadyout <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Request address and write flag
  logic address_gclk;

  uta_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    request_address <= {haddr[8], haddr[5:2]};
    request_write <= hwrite;
  end

  // Write data, taken in the data phase as the request rises
  logic data_gclk;

  uta_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    request_data <= hwdata[16:0];
  end

  // Read data. The gate stays open during reset, so that a reset held from power-up,
  // whose line never falls, still clears hrdata.
  logic        fabric_read;
  logic        core_read;
  logic        read_gclk;
  logic [31:0] fabric_value;

  assign fabric_read = (state == IDLE) & take & ~refused & fabric_register & ~hwrite;
  assign core_read = finish & ~request_write;
  assign fabric_value = haddr[2] ? {31'd0, core_in_reset_sync} : ID_VALUE;

  uta_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (fabric_read | core_read | ~rst_n),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n)
      hrdata <= 32'd0;
    else if (core_read)
      hrdata <= core_read_data;
    else
      hrdata <= fabric_value;
  end

  // Interrupt output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= irq_sync;
  end

endmodule
