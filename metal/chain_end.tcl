source flow/read_design.tcl
read_db $::env(METAL_CHAIN_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(KIT_ECO_SETRC)
set kit_dont_use [open $::env(KIT_ECO_DONT_USE)]
set_dont_use [concat $::env(DONT_USE_CELLS) [read $kit_dont_use]]
close $kit_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set folder $::env(METAL_CHAIN_DIR)
set reports $folder/reports
file mkdir $reports

# CHAIN WALK
# The scan path runs from each scan input through buffers to a flop's SCD pin, and from its Q on.
proc passes {master} {
  return [regexp {__(bufbuf|bufinv|buf|clkbuf|inv|clkinv|clkinvlp|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} $master]
}

# The next SCD pin, lockup latch D pin or port behind a net, with the load pin that leads to it.
proc next_stage {net} {
  set frontier [list [list $net ""]]
  set visited {}
  set ends {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] current first
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $visited [$current getName]] >= 0} {
      continue
    }
    lappend visited [$current getName]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      set lead [expr {$first eq "" ? $iterm : $first}]
      if {$pin eq "SCD"} {
        return [list flop $inst $lead]
      }
      if {$pin eq "D" && [regexp {__dl[a-z]*_} $master]} {
        return [list latch $inst $lead]
      }
      if {[passes $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] $lead]
        }
      }
    }
  }
  if {[llength $ends]} {
    return [lindex $ends 0]
  }
  return [list end "" ""]
}

proc tied {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__conb} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# CHAIN ENDS
# A chain that ends on registers loaded from tie cells moves its last untied flop behind them. Only
# scan pins and the scan output's first load move.
set touched {}
set swapped 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [next_stage $net] kind found lead
    if {$kind eq "flop"} {
      lappend flops $found
      set net [[$found findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$found findITerm Q] getNet]
    } else {
      break
    }
  }
  set last [lindex $flops end]
  if {![tied $last]} {
    continue
  }
  set index [expr {[llength $flops] - 1}]
  while {$index > 0 && [tied [lindex $flops $index]]} {
    incr index -1
  }
  set before [lindex $flops $index]
  if {[tied $before]} {
    error "chain_end: chain $chain has no untied flop to end on"
  }
  set first_tied [lindex $flops [expr {$index + 1}]]
  set into_before [[$before findITerm SCD] getNet]
  set into_tied [[$first_tied findITerm SCD] getNet]
  set out_last [[$last findITerm Q] getNet]
  lassign [next_stage $out_last] kind port out_lead
  if {$kind ne "port"} {
    error "chain_end: chain $chain has no path from [$last getName] to its scan output"
  }

  [$first_tied findITerm SCD] disconnect
  [$first_tied findITerm SCD] connect $into_before
  [$before findITerm SCD] disconnect
  [$before findITerm SCD] connect $out_last
  $out_lead disconnect
  $out_lead connect $into_tied
  lappend touched $into_before $into_tied $out_last
  incr swapped
  puts "chain_end: chain $chain now ends on [$before getName] after [expr {[llength $flops] - 1 - $index}] tied flops ending with [$last getName]"
}
puts "chain_end: $swapped chains reordered at their end"

# TIMING OF THE NEW SCAN PATHS
# The flop-to-flop scan wire is new, and the moved flop now drives the long repeated wire to the
# scan output, whose functional budget counts. Both are repaired with the scaled rules.
proc extract_scaled {name} {
  set folder $::env(METAL_CHAIN_DIR)
  extract_parasitics -ext_model_file $::env(KIT_ECO_RCX_MAX)
  write_spef $folder/${name}_max.spef
  extract_parasitics -ext_model_file $::env(KIT_ECO_RCX_MIN)
  write_spef $folder/${name}_min.spef
  read_spef -corner slow $folder/${name}_max.spef
  read_spef -corner fast $folder/${name}_min.spef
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

remove_fillers
global_route -start_incremental
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/chain_end_congestion.rpt
detailed_route -output_drc $reports/chain_end_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

extract_scaled chain_end_rewired
puts [format "chain_end: hold %.3f ns, setup %.3f ns after the rewiring" [sta::worst_slack -min] [sta::worst_slack -max]]
if {[sta::worst_slack -min] < 0 || [sta::worst_slack -max] < 0} {
  set states [cell_states]
  global_route -start_incremental
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0.05
  }
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0
  }
  detailed_placement
  clear_keepouts
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/chain_end_congestion_repair.rpt
  detailed_route -output_drc $reports/chain_end_drc_repair.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING
extract_scaled chain_end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/chain_end_electrical.rpt

# FINAL VIEWS
write_db $folder/4_final.odb
write_def $folder/4_final.def
write_verilog $folder/4_final.v
