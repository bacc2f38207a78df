source flow/read_design.tcl
# A build with a later routed stage names its database.
read_db [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "$::env(FLOW_DIR)/5_eco.odb"}]

# FINAL VIEWS
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
