include = ["signoff/bormio_cmp_metal.limits.toml", "signoff/bormio_cmp.power.toml"]
design = "design_metal.json"

[vars]
layout = "build/metal/final/4_final"

[files]
synth = "build/metal/synth/bormio_cmp.v"
def = "$layout.def"
gds = "$layout.gds"

# EXTRACTION AT THE NEW CAPACITANCE
# The kit update raises wire capacitance 12% on met1 to met3 and 8% on met4 and met5. Each corner
# reads the copy of the kit's own rules for its RC that the kit set-up scaled so.

[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_eco/rules.openrcx.sky130A.max.kit_eco.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_eco/rules.openrcx.sky130A.nom.kit_eco.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_eco/rules.openrcx.sky130A.min.kit_eco.calibre"

# FROZEN LAYOUT
# The kit update is taken by ECO on the revision's own layout from the frozen block's flow. The
# ECO may size cells, add and remove buffers and inverter pairs and copy clock buffers, so
# placement, netlist and clock tree are not held; the ports, their pins and order, the outline and
# the logic are, but for the scan pins that the chain-end stage moves.

[frozen]
start = "build/metal/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
except = ["scan_out[7]", "u_reencode.g_candidate[1].u_candidate.partial_q[195]", "u_reencode.g_candidate[1].u_candidate.square_q[674]"]
reason = "the kit update is taken by ECO on the revision's layout, whose interface and function stay; the exceptions are scan chain 7's end, where its last untied flop moves behind the five flops loaded from tie cells and drives the scan output"

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/bormio_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bormio_cmp_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# TIMING

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, its last table point, which no cell meets at the slow corner; they are held to the SDC's 0.5 ns"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls every reset pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.ack_q", "u_apb_bridge.alive_q"]
reason = "four-phase request and acknowledge of the APB bridge, and the clk domain's reset state, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write_q", "u_apb_bridge.address_q", "u_apb_bridge.write_data_q", "u_apb_bridge.read_data_q", "u_apb_bridge.error_q"]
reason = "payload held stable by the handshake from launch until the synchronized request or acknowledge takes it"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_awid*", "axi_awsize*", "axi_awburst*", "axi_arsize*", "axi_arburst*", "axi_arid[3]", "axi_arid[2]", "axi_arid[1]"]
reason = "the re-encoder writes with ID 1 only, every burst has 8-byte beats and INCR, and reads use IDs 0 and 1, so only bit 0 of the read ID moves"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at 4-byte addresses, so the bridge ignores the byte address bits"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from pclk flops to clk flops"
