source flow/read_design.tcl
read_db $::env(KIT_ECO_DIR)/1_clock3.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(KIT_ECO_SETRC)
set kit_dont_use [open $::env(KIT_ECO_DONT_USE)]
set_dont_use [concat $::env(DONT_USE_CELLS) [read $kit_dont_use]]
close $kit_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set folder $::env(KIT_ECO_DIR)
set reports $folder/reports
set block [ord::get_db_block]

# TIMING AT THE NEW CAPACITANCE
# Both corners are extracted with the scaled rules, the maximum ones at the slow corner and the
# minimum ones at the fast corner.
proc extract_scaled {name} {
  set folder $::env(KIT_ECO_DIR)
  extract_parasitics -ext_model_file $::env(KIT_ECO_RCX_MAX)
  write_spef $folder/${name}_max.spef
  extract_parasitics -ext_model_file $::env(KIT_ECO_RCX_MIN)
  write_spef $folder/${name}_min.spef
  read_spef -corner slow $folder/${name}_max.spef
  read_spef -corner fast $folder/${name}_min.spef

  # The port budgets count from the mean clock arrival, which the constraints take when they are
  # read, so they are read again on the extracted tree.
  read_sdc $::env(SDC_FLOW)
  set_propagated_clock [all_clocks]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# REPAIR ROUNDS
# Sizing comes first, since the added capacitance costs long paths a few tenths of a nanosecond and
# buffering on a routed layout moves more cells. Hold is repaired to the constraints' own margin.
set rounds $::env(KIT_ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  extract_scaled 2_repair_round$round
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_repair_electrical_round$round.rpt
  report_clock_latency -digits 3 > $reports/2_repair_latency_round$round.rpt
  set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "kit eco round %d: %d slew or capacitance violations, setup %.3f ns, hold %.3f ns" $round $over $setup $hold]
  if {$over == 0 && $setup >= $::env(KIT_ECO_SETUP_MARGIN) && $hold >= 0} {
    break
  }

  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(KIT_ECO_SLEW_MARGIN) -cap_margin $::env(KIT_ECO_CAP_MARGIN)
  if {[sta::worst_slack -max] < $::env(KIT_ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(KIT_ECO_SETUP_MARGIN) -sequence size,swap
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(KIT_ECO_SETUP_MARGIN)
  }
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0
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
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "kit eco round $round: $touched routed nets taken up"
  global_route -end_incremental -congestion_report_file $reports/2_repair_congestion_round$round.rpt
  detailed_route -output_drc $reports/2_repair_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# ANTENNAS
# Rerouted long nets can break the antenna rules again.
remove_fillers
global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
clear_keepouts
global_route -end_incremental
detailed_route -output_drc $reports/2_repair_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/2_repair_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING
extract_scaled 2_repair
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/2_repair_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/2_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_repair_electrical.rpt
report_clock_latency -digits 3 > $reports/2_repair_latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $folder/2_repair.odb
write_def $folder/2_repair.def
write_verilog $folder/2_repair.v
