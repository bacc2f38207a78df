include = "signoff/bormio_cmp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bormio_cmp.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
