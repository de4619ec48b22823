# Dufftown-SCU spare-cell revision, islands of spares on the routed production layout
include = ["signoff/dufftown_scu_spare.limits.toml", "signoff/power_sources.toml"]
name = "dufftown_scu_spare"
design = "design.json"
patience = 3

[vars]
layout = "build/spare/layout"
production = "build/eco/layout"
constraints = "build/eco/constraints"

# Spares add no function, so the base's synthesized netlist stays the reference
[files]
synth = "build/synth/dufftown_scu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes, from the production copies of the constraints
[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

# Spares only, on the routed production layout
[frozen]
start = "$production/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare revision keeps the production revision's ports, pins, outline, clock tree and logic, and adds only the spare cells and their tie nets, all named spare_*, whose flops are clocked by a tie cell and drive nothing"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.control_request", "u_capture_ctrl.control_acknowledge"]
reason = "request and acknowledge of the repeating control transfer, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.third_stage"]
reason = "the capture domain's reset state, brought to hclk for STATUS.CAP_RESET through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.control_enable", "u_ahb_regs.control_interval"]
to = ["u_capture_ctrl.enable", "u_capture_ctrl.interval"]
reason = "control holding register, loaded only while the handshake is idle and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_capture_ctrl.status_active", "u_capture_ctrl.status_busy", "u_capture_ctrl.status_overflow", "u_capture_ctrl.status_vector_count", "u_capture_ctrl.status_drop_count", "u_capture_ctrl.status_word_count"]
to = ["u_ahb_regs.active", "u_ahb_regs.busy", "u_ahb_regs.overflow", "u_ahb_regs.vector_count", "u_ahb_regs.drop_count", "u_ahb_regs.word_count"]
reason = "status holding register, loaded with the acknowledge and copied on the synchronized acknowledge"

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file has no wait states and never answers with an error"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are defined, sequential and non-sequential transfers are treated alike, and no register has writable bits above bit 15"
