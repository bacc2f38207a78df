source flow/read_design.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(FLOW_DIR)/reports

# GLOBAL ROUTE
# The lower layers lose part of their capacity to pin access and the grid's vias.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route_congestion.rpt
source native/trim.tcl
trim_levels -global_routing
trim_balance -global_routing
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
clear_keepouts
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
clear_keepouts
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/5_route.odb
write_def $::env(FLOW_DIR)/5_route.def
write_verilog $::env(FLOW_DIR)/5_route.v

# TIMING
# The max rules, which sign-off reads at ss. The pattern rules read the clock runs 21% low.
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/5_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/5_route_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# CHECKS
check_setup -verbose > $reports/5_route_check_setup.rpt
