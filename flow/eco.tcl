source flow/read_design.tcl
read_db $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(FLOW_DIR)/reports

# ECO ROUND
# Each round reads the kit's extraction rules, which sign-off reads too, the maximum ones at the
# slow corner and the minimum ones at the fast corner. It repairs, takes up the wires of every net
# whose cells were added, moved or resized, and routes them again.
proc eco_round {round} {
  set block [ord::get_db_block]
  set folder $::env(FLOW_DIR)
  set reports $folder/reports

  extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
  write_spef $folder/5_eco_max.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES_MIN)
  write_spef $folder/5_eco_min.spef
  read_spef -corner slow $folder/5_eco_max.spef
  read_spef -corner fast $folder/5_eco_min.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical_round$round.rpt
  set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco round %d: %d slew or capacitance violations, setup %.3f ns, hold %.3f ns" $round $over $setup $hold]
  if {$over == 0 && $setup >= 0 && $hold >= 0} {
    return 0
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  detailed_placement
  clear_keepouts

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "eco round $round: $touched routed nets taken up"
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion_round$round.rpt

  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  return 1
}

# A round can leave new slew misses on the nets of the buffers that it added, so rounds go on
# until one finds nothing to repair, up to a set number.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {![eco_round $round]} {
    break
  }
}
check_antennas -report_file $reports/5_eco_antennas.rpt
check_placement -verbose

write_db $::env(FLOW_DIR)/5_eco.odb

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
write_spef $::env(FLOW_DIR)/5_eco_max.spef
extract_parasitics -ext_model_file $::env(RCX_RULES_MIN)
write_spef $::env(FLOW_DIR)/5_eco_min.spef
read_spef -corner slow $::env(FLOW_DIR)/5_eco_max.spef
read_spef -corner fast $::env(FLOW_DIR)/5_eco_min.spef
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/5_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/5_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
