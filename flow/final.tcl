source flow/read_design.tcl
read_db $::env(FLOW_DIR)/5_eco.odb

# FINAL VIEWS
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
