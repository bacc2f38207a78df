source flow/eco.tcl

# ROUTING AGAIN AND EXTRACTION
proc route_touched {touched} {
  set block [ord::get_db_block]
  set reports $::env(FLOW_DIR)/reports
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  clear_keepouts
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  global_route -start_incremental
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_eco_touch_congestion.rpt
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
  write_spef $::env(FLOW_DIR)/5_eco_max.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES_MIN)
  write_spef $::env(FLOW_DIR)/5_eco_min.spef
  read_spef -corner slow $::env(FLOW_DIR)/5_eco_max.spef
  read_spef -corner fast $::env(FLOW_DIR)/5_eco_min.spef
}

# AREA RECOVERY
# Cells with setup slack to spare step down in size and repair buffers that no limit needs any
# more are taken out, on the routed layout and its extraction. Nets routed again come back a little
# slower than their trials, so the rounds of the routed ECO run again on the result.
# A build with no area goal sets NATIVE_RECOVER_AREA to 0 and keeps its slack.
if {![info exists ::env(NATIVE_RECOVER_AREA)] || $::env(NATIVE_RECOVER_AREA)} {
  source native/recover.tcl
  file mkdir $::env(FLOW_DIR)/recover
  read_extraction
  recover_area $::env(FLOW_DIR)/recover $::env(NATIVE_RECOVER_SETUP_MARGIN)
  for {set round 11} {$round <= 10 + $::env(ECO_ROUNDS)} {incr round} {
    if {![eco_round $round]} {
      break
    }
  }
}

# TOUCH-UP
# Repair leaves clock nets alone, so a leaf-tree cell whose routed load spreads wide can stay over
# the 0.5 ns slew limit. Such a cell gets a copy that takes the half of its loads furthest from it,
# and the rounds of the routed ECO run again on the new arrivals. They repair hold with a margin
# just under zero, and sign-off read input ports' hold up to 0.05 ns worse than the router, so
# each end under the touch-up slack gets one buf_1 in front of its pin.
# A copy adds a load to the cell above it, which can then break the level in turn, so the touch-up
# runs until no cell is over the level, up to three passes.
proc clock_touch_up {} {
  set block [ord::get_db_block]
  set touched {}
  set copies 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clk_level_)} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin_slew [get_property [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] slew_max_rise]
        if {[string is double -strict $pin_slew]} {
          set slew [expr {max($slew, $pin_slew)}]
        }
      }
    }
    if {$slew <= $::env(NATIVE_CLOCK_SLEW_LIMIT)} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name [$inst getName]_copy
    while {[$block findInst $name] ne "NULL"} {
      append name _copy
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    set x 0
    set y 0
    foreach load $half {
      [lindex $load 2] connect $copy_net
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set x [expr {$x / [llength $half]}]
    set y [expr {$y / [llength $half]}]
    # A build that sets NATIVE_COPY_REACH keeps the copy within that many microns of the cell, on
    # the way to its loads, so that the net above does not take the wire to the far half.
    if {[info exists ::env(NATIVE_COPY_REACH)]} {
      lassign [$inst getLocation] origin_x origin_y
      set reach [ord::microns_to_dbu $::env(NATIVE_COPY_REACH)]
      set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
      if {$distance > $reach} {
        set x [expr {$origin_x + int(($x - $origin_x) * double($reach) / $distance)}]
        set y [expr {$origin_y + int(($y - $origin_y) * double($reach) / $distance)}]
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend touched $net $copy_net [[$inst findITerm A] getNet]
    incr copies
  }
  puts "eco: $copies leaf-tree cells over the clock slew limit copied"
  if {$copies > 0} {
    remove_fillers
    global_connect
    route_touched $touched
  }
  return $copies
}

set copied 0
for {set pass 1} {$pass <= 3} {incr pass} {
  read_extraction
  set copies [clock_touch_up]
  incr copied $copies
  if {$copies == 0} {
    break
  }
}
if {$copied > 0} {
  for {set round 4} {$round <= 3 + $::env(ECO_ROUNDS)} {incr round} {
    if {![eco_round $round]} {
      break
    }
  }
}

read_extraction
set ends {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $::env(NATIVE_HOLD_TOUCH_SLACK) -group_path_count 10000 -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint]
}
puts "eco: [llength $ends] ends under $::env(NATIVE_HOLD_TOUCH_SLACK) ns of hold slack before the touch-up"
if {[llength $ends] > 0} {
  remove_fillers
  set touched {}
  set index 0
  foreach pin $ends {
    # An output port has no cell pin to buffer, and keeps what the rounds gave it.
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
      puts "eco: hold end [get_full_name $pin] is a port and is left to the rounds"
      continue
    }
    # Capture registers are dont_touch, so the mark is lifted while their pin gets the buffer.
    set end [[sta::sta_to_db_pin $pin] getInst]
    set kept [$end isDoNotTouch]
    $end setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(NATIVE_HOLD_BUFFER) -load_pins $pin -buffer_name hold_touch$index -net_name hold_touch_net$index]
    $end setDoNotTouch $kept
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
    incr index
  }
  route_touched $touched
}

# SLEW GUARD
# The rounds count a net as repaired once it meets the limit itself, and repair can leave a net
# inside the margin that it was asked to keep (RSZ-9430), while sign-off's extraction reads routed
# nets up to 14% slower at the 99th percentile. Each data driver whose net still reads over the
# limit less the margin at ss takes the next larger cell of its kind, or where it has the largest
# allowed size, a repeater half way to the load, up to two rounds.
proc guard_violators {} {
  set reports $::env(FLOW_DIR)/reports
  set_max_transition [expr {0.5 * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  report_check_types -max_slew -violators > $reports/5_eco_slew_guard.rpt
  set_max_transition 0.5 [current_design]
  set pins {}
  set file [open $reports/5_eco_slew_guard.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

proc larger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> base drive]} {
    return ""
  }
  set best ""
  foreach candidate [[$master getLib] getMasters] {
    if {![regexp {^(.*_)(\d+)$} [$candidate getName] -> other size] || $other ne $base || $size <= $drive} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$candidate getName]]} {
        set barred 1
      }
    }
    if {!$barred && ($best eq "" || $size < [lindex $best 0])} {
      set best [list $size $candidate]
    }
  }
  return [lindex $best 1]
}

for {set round 1} {$round <= 2} {incr round} {
  read_extraction
  set touched {}
  set sized {}
  set left {}
  foreach pin [guard_violators] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [$net getSigType] eq "CLOCK" || $driver in $sized} {
      if {$driver ne "" && $driver ni $sized} {
        lappend left $pin
      }
      continue
    }
    set master [larger_master [$driver getMaster]]
    if {$master eq ""} {
      # The driver is the largest allowed size already, so the wire gets a repeater half way.
      set load [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set x 0.0
      set y 0.0
      foreach inst [list $driver $load] {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $units}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0 / $units}]
      }
      set buffer [insert_buffer -buffer_cell $::env(NATIVE_GUARD_BUFFER) -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name slew_guard -net_name slew_guard_net]
      foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [$iterm getNet]
        }
      }
      lappend sized $driver
      continue
    }
    $driver swapMaster $master
    lappend sized $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  puts "eco: slew guard round $round, [llength $sized] drivers sized up or repeated, [llength $left] pins left over the guard"
  if {[llength $sized] == 0} {
    break
  }
  remove_fillers
  route_touched $touched
}

check_antennas -report_file $reports/5_eco_antennas.rpt
check_placement -verbose
write_db $::env(FLOW_DIR)/5_eco.odb

# TIMING
read_extraction
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/5_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/5_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
