# Sign-off configuration of the analyzer; the limits are the specification's
include = "signoff/uta.limits.toml"
design = "design.json"

[files]
synth = "build/uta/1_synth.v"
odb = "build/uta/6_final.odb"
gds = "build/uta/6_final.gds"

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
