# Settings that the release and its ECOs share: modes, macros, scan, ports and crossings

# About 60,000 placed cells: the gate-level runs, equivalence and the decks
# need three times the tools' usual time
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model prints every access; ours has the same pins and read timing
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Clock and reset pins: the same driver and load as the other ports
[[timing.port]]
name = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# In scan shift the functional ports keep a quarter of the 40 ns period on each side
[[timing.port]]
name = ["ch*", "gate_*", "rec_ready", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["rec_data*", "rec_valid", "rec_last", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# In functional use the scan ports keep a quarter of their clock's period
# (3.2 ns on core_clk, 5.0 ns for chain 7 on fabric_clk)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The flow's copy of the SRAM view: the kit's LEF with a gate area on each
# input pin, so that antenna repair protects them (written by make setup)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/uta/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM's Liberty gives its address and mask pins a 0.04 ns slew limit,
# which no cell of the kit meets across a macro's width; the SDC holds them
# to 1.0 ns instead
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the typical-only SRAM view asks 0.04 ns of slew on address and mask pins, below any driver's reach; held to the SDC's 1.0 ns"

# Inputs that the register map and the grant format leave unused
[[allow]]
what = "unread_input"
names = ["gate_start[31]", "htrans[0]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "grant starts are compared modulo 2^31, htrans[1] alone tells a transfer from IDLE and BUSY, and no register has a writable bit above 16"

# Clock-domain crossings: the register access handshake, the interrupt and
# the resets (Integration notes, Clocks and resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its domain's two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.request", "u_regs.u_file.acknowledge", "u_regs.u_file.irq_level", "u_regs.u_file.in_reset"]
reason = "four-phase request and acknowledge, the interrupt level and the core domain's reset state, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.request_address", "u_regs.u_ahb.request_data", "u_regs.u_ahb.request_write"]
reason = "held by the AHB slave from before the request until the acknowledge; the core side loads them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.read_data"]
reason = "held by the register file from before the acknowledge until the request falls; the AHB slave loads it on the synchronised acknowledge"
