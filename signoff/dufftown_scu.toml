# Dufftown-SCU, the one flat level
include = "signoff/dufftown_scu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dufftown_scu.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with run-time views that carry antenna figures and drop the 0.04 ns input slew limit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["cap_rst_n"]
modes = ["func"]
reason = "the capture reset enters through its two-stage synchronizer"
