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
    "spare_*", "u_apb_bridge.ack_q", "u_apb_bridge.address_q[2]", "u_apb_bridge.address_q[9]",
    "u_apb_bridge.bus_wdata_q[20]", "u_apb_bridge.write_data_q[26]",
    "u_apb_bridge.write_data_q[30]", "u_decode_0.coef2[8]", "u_decode_0.coef4[4]",
    "u_decode_0.point_base[6]", "u_decode_0.slot[3][11]", "u_decode_0.sum_cols[12]",
    "u_decode_0.sum_cols[5]", "u_decode_0.sum_rows[7]", "u_decode_1.term_col2[2]",
    "u_decode_2.coef0[8]", "u_decode_2.point_base[6]", "u_decode_2.step_low[9]",
    "u_decode_2.v_diff[20]", "u_decode_3.residual[15]", "u_decode_4.coef0[13]",
    "u_decode_4.coef4[7]", "u_decode_5.h_product[13]", "u_display_ctrl.comp_pipe[4]",
    "u_drive_0.drive[0]", "u_drive_0.threshold_10[8]", "u_drive_1.threshold_9[11]",
    "u_drive_2.partial[0][10]", "u_grid_reader.grid0_word[14]", "u_reencode.aw_addr[8]",
    "u_reencode.base[177]", "u_reencode.base[347]", "u_reencode.base[475]", "u_reencode.base[729]",
    "u_reencode.base[83]", "u_reencode.blend_low[90]", "u_reencode.block_transform[13]",
    "u_reencode.block_transform[95]", "u_reencode.codes[1003]", "u_reencode.codes[1023]",
    "u_reencode.codes[1195]", "u_reencode.codes[1328]", "u_reencode.codes[1427]",
    "u_reencode.codes[1837]", "u_reencode.codes[1951]", "u_reencode.codes[2025]",
    "u_reencode.codes[233]", "u_reencode.codes[61]",
    "u_reencode.g_candidate[0].u_candidate.code_inverse[23]",
    "u_reencode.g_candidate[0].u_candidate.distance_q[24]",
    "u_reencode.g_candidate[0].u_candidate.inverse_q[242]",
    "u_reencode.g_candidate[0].u_candidate.partial_q[16]",
    "u_reencode.g_candidate[0].u_candidate.partial_q[187]",
    "u_reencode.g_candidate[0].u_candidate.square_q[215]",
    "u_reencode.g_candidate[0].u_candidate.square_q[467]",
    "u_reencode.g_candidate[1].u_candidate.code_pair[7]",
    "u_reencode.g_candidate[1].u_candidate.distance_q[128]",
    "u_reencode.g_candidate[1].u_candidate.distance_q[27]",
    "u_reencode.g_candidate[1].u_candidate.distance_q[96]",
    "u_reencode.g_candidate[1].u_candidate.inverse_q[63]",
    "u_reencode.g_candidate[1].u_candidate.square_q[126]",
    "u_reencode.g_candidate[1].u_candidate.square_q[361]",
    "u_reencode.g_candidate[1].u_candidate.square_q[640]",
    "u_reencode.g_candidate[2].u_candidate.distance_q[21]",
    "u_reencode.g_candidate[2].u_candidate.inverse_q[239]",
    "u_reencode.g_candidate[2].u_candidate.pair_q[50]",
    "u_reencode.g_candidate[2].u_candidate.partial_q[180]",
    "u_reencode.g_candidate[2].u_candidate.row_odd[14]",
    "u_reencode.g_candidate[2].u_candidate.square_q[144]",
    "u_reencode.g_candidate[2].u_candidate.square_q[202]",
    "u_reencode.g_candidate[2].u_candidate.square_q[546]", "u_reencode.late_residual[115]",
    "u_reencode.late_target[57]", "u_reencode.middle_base[147]", "u_reencode.middle_residual[99]",
    "u_reencode.old_residual[23]", "u_reencode.old_residual[73]", "u_reencode.pair_sum[47]",
    "u_reencode.point[3]", "u_reencode.point_drop[1]", "u_reencode.point_drop[4]",
    "u_reencode.sensed[123]", "u_reencode.sensed[49]", "u_reencode.sensed[62]",
    "u_reencode.top_point[87]", "u_reencode.vertical_low[39]", "u_reencode.vertical_low[71]",
    "u_reencode.vertical_middle[110]", "u_reencode.vertical_middle[18]",
    "u_reencode.vertical_middle[72]", "u_regs.grid_addr_q[0]", "u_regs.grid_data_q[28]",
    "u_regs.grid_data_q[2]", "u_regs.grid_data_q[9]", "u_regs.grid_wdata_q[8]",
    "u_regs.map_base_q[107]", "u_regs.map_base_q[35]", "u_regs.map_base_q[7]",
    "u_regs.map_base_q[91]", "u_regs.rdata_q[28]", "u_strip_fetch.buffer_beats[2][2]",
    "u_strip_fetch.buffer_burst[0][0]", "u_strip_fetch.buffer_data[0][240]",
    "u_strip_fetch.buffer_data[0][304]", "u_strip_fetch.buffer_data[0][689]",
    "u_strip_fetch.buffer_data[1][130]", "u_strip_fetch.buffer_data[1][744]",
    "u_strip_fetch.buffer_data[2][410]", "u_strip_fetch.buffer_data[3][45]",
    "u_strip_fetch.store_data[21]", "u_strip_fetch.store_data[66]", "u_strip_fetch.store_data[91]",
    "u_strip_store_0.dout1_q[28]"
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
