source flow/read_design.tcl
read_db $::env(KIT_ECO_DIR)/2_repair.odb

# FINAL VIEWS
write_db $::env(KIT_ECO_DIR)/3_final.odb
write_def $::env(KIT_ECO_DIR)/3_final.def
write_verilog $::env(KIT_ECO_DIR)/3_final.v
