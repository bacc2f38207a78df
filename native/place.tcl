source flow/read_design.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# CONSTANTS AND SCAN CHAINS
# Constant trees are flattened ahead of the stitching, so that a register loaded from a constant
# through the placer's buffers is seen as one and kept from the end of a chain.
source flow/ties.tcl
flatten_constant_trees
source flow/scan_stitch.tcl
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# SETUP REPAIR
# Placement ends with the setup repair that a place optimization makes, so that the placed timing
# judges the RTL's stages and not wires still unbuffered. The slack before it is kept as well.
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/3_place_setup_before_repair.rpt
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# LEGALIZATION
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
clear_keepouts

# SETUP REPAIR AFTER THE KEEP-OUTS
# Logic that the repair rebuilt in a channel is moved out of the ring to the band or the south row,
# up to 650 um away, so its paths are timed and repaired once more where the cells now stand.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
clear_keepouts
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
write_verilog $::env(FLOW_DIR)/3_place.v
