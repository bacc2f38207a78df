source flow/read_design.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design bormio_cmp
read_sdc $::env(SDC_FLOW)

# OUTLINE AND MACROS
source $::env(FLOW_DIR)/floorplan_outline.tcl
source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::env(FLOW_DIR)/floorplan_macros.tcl

# SCAN FLOPS
source flow/scan_replace.tcl

# TAPS
source flow/cut_rows.tcl
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME)

# CAPTURE REGISTERS
source flow/capture_place.tcl

# GRID
source flow/pdn.tcl

# PINS
source $::env(FLOW_DIR)/floorplan_pins.tcl

write_db $::env(FLOW_DIR)/2_floorplan.odb
write_def $::env(FLOW_DIR)/2_floorplan.def
