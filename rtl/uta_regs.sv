// Registers: AHB-Lite slave, handshake crossings and core-domain register file
module uta_regs
  import uta_pkg::COUNTERS;
(
  input  logic                fabric_clk,
  input  logic                fabric_rst_n,
  input  logic                scan_en,
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,
  output logic                irq,

  input  logic                core_clk,
  input  logic                core_rst_n,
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

  logic        request;
  logic        request_sync;
  logic [4:0]  request_address;
  logic        request_write;
  logic [16:0] request_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] core_read_data;
  logic        core_in_reset;
  logic        core_in_reset_sync;
  logic        irq_level;
  logic        irq_sync;

  uta_ahb_slave u_ahb (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_n),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_sync   (acknowledge_sync),
    .core_read_data     (core_read_data),
    .core_in_reset_sync (core_in_reset_sync),
    .irq_sync           (irq_sync)
  );

  // Crossings. The request, acknowledge and reset-state synchronizers are never reset,
  // so that after a reset of either side they show the other side's true level and a
  // stale request or acknowledge cannot be taken for a fresh one.
  uta_sync u_sync_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  uta_sync u_sync_acknowledge (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  uta_sync u_sync_domain (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_in_reset_sync)
  );

  uta_sync u_sync_irq (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (irq_level),
    .q     (irq_sync)
  );

  uta_reg_file u_file (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request_sync    (request_sync),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (core_read_data),
    .in_reset        (core_in_reset),
    .irq_level       (irq_level),
    .enable_request  (enable_request),
    .delay_request   (delay_request),
    .enable_active   (enable_active),
    .delay_active    (delay_active),
    .request_pending (request_pending),
    .sweep_active    (sweep_active),
    .sweep_done      (sweep_done),
    .inspect_request (inspect_request),
    .inspect_llid    (inspect_llid),
    .inspect_done    (inspect_done),
    .inspect_data    (inspect_data),
    .counter_clear   (counter_clear),
    .counter_index   (counter_index),
    .counter_value   (counter_value),
    .counted         (counted)
  );

endmodule
