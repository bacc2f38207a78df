source flow/read_design.tcl
read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREE
source native/clock_tree.tcl
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which the tree has now set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
report_clock_skew > $reports/4_cts_skew_tree.rpt
report_clock_latency > $reports/4_cts_latency_tree.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# AREA RECOVERY
# Cells on paths with slack to spare are sized down, which keeps the standard-cell area under
# the layout that this one replaces. A margin stays in hand for the routed wires.
# A build with no area goal sets the share to 0 and keeps its slack.
if {$::env(NATIVE_RECOVER_PERCENT) > 0} {
  repair_timing -recover_power $::env(NATIVE_RECOVER_PERCENT) -setup_margin $::env(NATIVE_RECOVER_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
clear_keepouts
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/4_cts_hold.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
write_verilog $::env(FLOW_DIR)/4_cts.v
