include = ["signoff/bormio_cmp_spare.limits.toml", "signoff/bormio_cmp.power.toml"]
design = "design.json"

[vars]
layout = "build/spare/3_final"

[files]
synth = "build/synth/bormio_cmp.v"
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
# The spare base starts from the signed-off ECO layout. Spare cells go only where fill stood, so
# every other cell keeps its place, size and connections, except the scan inputs that the spare
# flops now drive and the clock, scan-enable and scan nets that gained a spare's pin.

[frozen]
start = "build/kit_eco/3_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
# The registers below are the spare flops' chain neighbours, whose scan input now comes from a
# spare. spare/frozen_except.py writes the list from the islands table, and make spare-checks
# fails when it is stale.
except = [
    "spare_*", "u_apb_bridge.ack_q", "u_apb_bridge.address_q[2]", "u_apb_bridge.alive_q",
    "u_apb_bridge.bus_wdata_q[23]", "u_apb_bridge.prdata_q[20]", "u_apb_bridge.write_data_q[26]",
    "u_apb_bridge.write_data_q[4]", "u_base_grid_0.dout0_q[0]", "u_base_grid_0.dout0_q[30]",
    "u_decode_0.coef0[5]", "u_decode_0.coef2[1]", "u_decode_0.coef3[0]", "u_decode_0.residual[2]",
    "u_decode_0.step_high[9]", "u_decode_0.sum_cols[15]", "u_decode_1.coef2[9]",
    "u_decode_3.residual[16]", "u_decode_5.h_product[13]", "u_decode_5.step_high[5]",
    "u_drive_0.drive[0]", "u_drive_0.scaled[2]", "u_drive_0.threshold_8[6]",
    "u_drive_1.threshold_9[11]", "u_reencode.blended[161]", "u_reencode.blended[213]",
    "u_reencode.block_base[27]", "u_reencode.buffer_free", "u_reencode.codes[1095]",
    "u_reencode.codes[1106]", "u_reencode.codes[1296]", "u_reencode.codes[1313]",
    "u_reencode.codes[1427]", "u_reencode.codes[71]", "u_reencode.codes[82]",
    "u_reencode.decoded[12]", "u_reencode.decoded_9[36]", "u_reencode.decoded_9[66]",
    "u_reencode.drop[128]", "u_reencode.far_sum[79]",
    "u_reencode.g_candidate[0].u_candidate.distance_q[36]",
    "u_reencode.g_candidate[0].u_candidate.distance_q[72]",
    "u_reencode.g_candidate[0].u_candidate.inverse_q[244]",
    "u_reencode.g_candidate[0].u_candidate.partial_q[157]",
    "u_reencode.g_candidate[0].u_candidate.square_q[167]",
    "u_reencode.g_candidate[0].u_candidate.square_q[397]",
    "u_reencode.g_candidate[1].u_candidate.distance_q[107]",
    "u_reencode.g_candidate[1].u_candidate.inverse_q[181]",
    "u_reencode.g_candidate[1].u_candidate.inverse_q[35]",
    "u_reencode.g_candidate[1].u_candidate.partial_q[48]",
    "u_reencode.g_candidate[1].u_candidate.square_q[361]",
    "u_reencode.g_candidate[1].u_candidate.square_q[645]",
    "u_reencode.g_candidate[2].u_candidate.code_square[15]",
    "u_reencode.g_candidate[2].u_candidate.inverse_q[236]",
    "u_reencode.g_candidate[2].u_candidate.pair_q[25]",
    "u_reencode.g_candidate[2].u_candidate.partial_q[146]",
    "u_reencode.g_candidate[2].u_candidate.square_q[114]", "u_reencode.half_block[22]",
    "u_reencode.middle_residual[150]", "u_reencode.partial[11]", "u_reencode.point[16]",
    "u_reencode.point_drop[12]", "u_reencode.slope[57]", "u_reencode.staged_base[19]",
    "u_reencode.vertical_low[57]", "u_reencode.weight_y[10]", "u_reencode.write_sent[3]",
    "u_regs.grid_addr_q[0]", "u_regs.grid_data_q[28]", "u_regs.grid_data_q[2]",
    "u_regs.grid_data_q[9]", "u_regs.grid_en_q", "u_regs.grid_wdata_q[8]", "u_regs.irq_q",
    "u_regs.map_base_q[107]", "u_regs.map_base_q[120]", "u_regs.map_base_q[51]",
    "u_regs.map_base_q[91]", "u_sense_buf.u_sense_buffer_1.dout1_q[0]",
    "u_sense_buf.u_sense_buffer_1.dout1_q[16]", "u_sense_buf.u_sense_buffer_1.dout1_q[30]",
    "u_sense_buf.u_sense_buffer_3.dout1_q[0]", "u_sense_buf.u_sense_buffer_3.dout1_q[16]",
    "u_sense_buf.u_sense_buffer_3.dout1_q[30]", "u_strip_fetch.buffer_data[0][240]",
    "u_strip_fetch.buffer_data[0][304]", "u_strip_fetch.buffer_data[0][849]",
    "u_strip_fetch.buffer_data[1][538]", "u_strip_fetch.buffer_data[1][969]",
    "u_strip_fetch.buffer_data[3][644]", "u_strip_fetch.store_data[140]",
    "u_strip_fetch.store_data[61]", "u_strip_fetch.strip[0]", "u_strip_store_1.dout1_q[12]",
    "u_strip_store_1.dout1_q[28]", "u_strip_store_3.dout1_q[11]", "u_strip_store_3.dout1_q[28]",
    "u_strip_store_5.dout1_q[0]", "u_strip_store_5.dout1_q[11]", "u_strip_store_5.dout1_q[27]"
]
reason = "spare cells and their ties, placed on fill sites, with each spare scan flop stitched into a chain ahead of an existing flop, whose scan input it now drives"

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
names = ["axi_awid*", "axi_awsize*", "axi_awburst*", "axi_arsize*", "axi_arburst*", "axi_arid*"]
reason = "the re-encoder writes with ID 1 only, every burst has 8-byte beats and INCR, and reads use IDs 0 and 1"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at 4-byte addresses, so the bridge ignores the byte address bits"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from pclk flops to clk flops"
