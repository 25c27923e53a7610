// Simulation model of the kit macro sky130_sram_1kbyte_1rw1r_32x256_8
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg [31:0] dout0_reg;

  reg        csb1_reg;
  reg [7:0]  addr1_reg;
  reg [31:0] dout1_reg;

  wire        write0;
  wire        read0;
  wire        read1;
  wire        collision;
  wire [31:0] bit_mask;

  // Input capture
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  assign write0 = !csb0_reg && !web0_reg;
  assign read0 = !csb0_reg && web0_reg;
  assign read1 = !csb1_reg;
  assign bit_mask = {{8{wmask0_reg[3]}}, {8{wmask0_reg[2]}}, {8{wmask0_reg[1]}}, {8{wmask0_reg[0]}}};

  // The check assumes clk0 and clk1 are one clock, as in every use here.
  // A write and a read of one row captured on the same edge meet at the falling edge.
  assign collision = write0 && read1 && (addr0_reg == addr1_reg);

  // Port 0 write and read
  always @(negedge clk0) begin
    if (write0)
      mem[addr0_reg] <= (mem[addr0_reg] & ~bit_mask) | (din0_reg & bit_mask);
    if (read0)
      dout0_reg <= mem[addr0_reg];
    else
      dout0_reg <= 'x;
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (collision)
      dout1_reg <= 'x;
    else if (read1)
      dout1_reg <= mem[addr1_reg];
    else
      dout1_reg <= 'x;
  end

  assign dout0 = dout0_reg;
  assign dout1 = dout1_reg;

endmodule
