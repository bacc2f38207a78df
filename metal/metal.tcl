source flow/read_design.tcl
read_db $::env(METAL_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(KIT_ECO_SETRC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set folder $::env(METAL_DIR)
set reports $folder/reports
file mkdir $reports

# CONNECTIONS ON THE SPARES
# metal/plan.py chose a spare of each gate's kind and the existing nets that it joins. Pins leave
# their tie nets, and no cell is added, removed, moved or resized.
set metal_nets {}

proc metal_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  lappend ::metal_nets $name
  return $net
}

# Spares are dont_touch, which also bars their pins, so each rewiring lifts it for the moment.
proc metal_rewire {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::metal_nets [$old getName]
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [metal_net $net_name]
  $inst setDoNotTouch $kept
}

proc metal_connect {inst pin net} {
  metal_rewire $inst $pin $net
}

proc metal_drive {inst pin net} {
  metal_rewire $inst $pin $net
}

# A new register takes the register file's clock leaf and reset net.
proc metal_register {inst name clock reset} {
  puts "metal revision: $name on $inst, clock $clock, reset $reset"
  set iterm [[[ord::get_db_block] findInst $inst] findITerm CLK]
  if {[[$iterm getNet] getName] ne $clock} {
    metal_rewire $inst CLK $clock
  }
  metal_rewire $inst RESET_B $reset
}

global_route -start_incremental
source $::env(METAL_EDITS)

proc take_up {names} {
  set taken 0
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}

# ROUTING OF THE CHANGED NETS
puts "metal revision: [llength [lsort -unique $metal_nets]] nets changed, [take_up $metal_nets] routed nets taken up"
global_route -end_incremental -congestion_report_file $reports/1_metal_congestion.rpt
detailed_route -output_drc $reports/1_metal_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ANTENNAS
# A changed net that breaks the antenna rule takes a spare diode of the island nearest its gate,
# and is routed again. No diode is inserted or placed.
proc free_diodes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      set net [[$inst findITerm DIODE] getNet]
      if {$net eq "NULL" || [string match *_tie* [$net getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $reports/1_metal_antennas_round$round.rpt
  set violated {}
  set report [open $reports/1_metal_antennas_round$round.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name] || [regexp {^\s*Net\s+(\S+)} $line -> name]} {
      lappend violated $name
    }
  }
  close $report
  set violated [lsort -unique $violated]
  puts "metal revision: antenna round $round, [llength $violated] nets over the ratio"
  if {[llength $violated] == 0} {
    break
  }
  set diodes [free_diodes]
  foreach name $violated {
    set net [$block findNet $name]
    set best ""
    set best_distance 1e12
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set location [[$iterm getInst] getLocation]
      foreach diode $diodes {
        set place [$diode getLocation]
        set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
        if {$distance < $best_distance} {
          set best $diode
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no free spare diode for $name"
    }
    set diodes [lsearch -all -inline -not -exact $diodes $best]
    puts "metal revision: $name takes [$best getName], [expr {$best_distance / 1000.0}] um from its gate"
    metal_connect [$best getName] DIODE $name
  }
  global_route -start_incremental
  take_up $violated
  global_route -end_incremental -congestion_report_file $reports/1_metal_congestion.rpt
  detailed_route -output_drc $reports/1_metal_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

write_db $folder/3_final.odb
write_def $folder/3_final.def
write_verilog $folder/3_final.v
