# CAPACITANCE LIMITS
proc cap_limits {liberty} {
  set limits [dict create]
  set file [open $liberty]
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $file
  return $limits
}

# Next smaller size of the same cell (sky130_fd_sc_hd__nand2_4 to nand2_2), skipping sizes
# under DONT_USE_CELLS, or "" where there is none.
proc smaller_master {master} {
  global smaller_masters
  if {[info exists smaller_masters([$master getName])]} {
    return $smaller_masters([$master getName])
  }
  set smaller_masters([$master getName]) ""
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> base drive]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach candidate [[$master getLib] getMasters] {
    if {![regexp {^(.*_)(\d+)$} [$candidate getName] -> other size] || $other ne $base || $size >= $drive} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$candidate getName]]} {
        set barred 1
      }
    }
    if {$barred || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
      continue
    }
    if {[llength [get_lib_cells -quiet */[$candidate getName]]] == 0} {
      continue
    }
    if {$best eq "" || $size > [lindex $best 0]} {
      set best [list $size $candidate]
    }
  }
  set smaller_masters([$master getName]) [lindex $best 1]
  return [lindex $best 1]
}

# An unconstrained pin reads INF, which would end the arithmetic below in a domain error, so it is
# taken as the same large value as a missing one.
proc pin_value {iterm property} {
  set value [get_property [sta::db_to_sta_pin $iterm] $property]
  if {![string is double -strict $value] || abs($value) >= 1e30} {
    return 1e30
  }
  return $value
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_drivers {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# Capacitance of a net at the slow corner, in pF, from the extraction that was read.
proc net_cap {net} {
  expr {[sta::Net_capacitance [sta::db_to_sta_net $net] [sta::find_scene slow] max] * 1e12}
}

# Outputs of the cells that an output of this one drives. A slower edge at one input of such a
# cell slows its output for every path through it, so these pins carry the side effects.
proc next_stage_iterms {inst} {
  set iterms {}
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [net_loads [$iterm getNet]] {
      foreach pin [signal_iterms [$load getInst]] {
        if {[$pin isOutputSignal]} {
          lappend iterms $pin
        }
      }
    }
  }
  return [lsort -unique $iterms]
}

# Pins whose hold slack a size change can move: the outputs of the cell, which get slower, and
# the drivers of its inputs, which see less load and get faster.
proc hold_iterms {inst} {
  set iterms {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      lappend iterms $iterm
    } else {
      lappend iterms {*}[net_drivers [$iterm getNet]]
    }
  }
  return $iterms
}

proc drive_within_limits {inst limits setup_margin slew_limit} {
  set cap_share [expr {1 - $::env(ECO_CAP_MARGIN) / 100.0}]
  set cell [[$inst getMaster] getName]
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[pin_value $iterm slack_max] <= $setup_margin || [pin_value $iterm slew_max] >= $slew_limit} {
      return 0
    }
    set key $cell/[[$iterm getMTerm] getName]
    if {[dict exists $limits $key] && [net_cap [$iterm getNet]] >= $cap_share * [dict get $limits $key]} {
      return 0
    }
    foreach load [net_loads [$iterm getNet]] {
      if {[pin_value $load slew_max] >= $slew_limit} {
        return 0
      }
    }
  }
  return 1
}

proc std_cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] in $::env(FILL_CELLS)} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc recover_report {label limits} {
  set block [ord::get_db_block]
  set_max_transition [expr {0.5 * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  set slew_over [sta::max_slew_violation_count]
  set_max_transition 0.5 [current_design]
  set cap_share [expr {1 - $::env(ECO_CAP_MARGIN) / 100.0}]
  set cap_over 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [net_drivers $net] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $limits $key] && [net_cap $net] >= $cap_share * [dict get $limits $key]} {
        incr cap_over
      }
    }
  }
  report_design_area
  puts [format "recover %s: standard cells %.1f um^2, setup %.3f ns, hold %.3f ns" \
    $label [std_cell_area] [sta::worst_slack -max] [sta::worst_slack -min]]
  puts [format "recover %s: %d slew and %d capacitance violations against the margins, %d and %d against the limits" \
    $label $slew_over $cap_over [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc recover_area {folder {setup_margin 0.3}} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set cap_share [expr {1 - $::env(ECO_CAP_MARGIN) / 100.0}]
  set limits [cap_limits $::env(LIB_SLOW)]
  recover_report before $limits

  # Trials keep 0.05 ns under the slew margin, because a net routed again after the change can
  # come back slower than the wire that the trial was timed on.
  set slew_limit [expr {0.5 * (1 - $::env(ECO_SLEW_MARGIN) / 100.0) - 0.05}]

  remove_fillers
  global_route -start_incremental

  # SIZING
  # Cells with a pin on a clock net are left alone, flip-flops among them, because their clock pin
  # load moves the latency of every register on the same leaf, which no check at the cell sees.
  # Every net of a sized cell is routed again, so the drivers of its inputs must have the setup
  # margin too.
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[smaller_master $master] eq ""} {
      continue
    }
    set slack 1e30
    set skip 0
    set outputs 0
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        set skip 1
        break
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]] > 0} {
          set skip 1
          break
        }
        set slack [expr {min($slack, [pin_value $iterm slack_max])}]
        incr outputs
      } else {
        foreach driver [net_drivers $net] {
          set slack [expr {min($slack, [pin_value $driver slack_max])}]
        }
      }
    }
    if {!$skip && $outputs > 0 && $slack > $setup_margin && $slack < 1e29} {
      lappend candidates [list $slack $inst]
    }
  }
  puts "recover: [llength $candidates] cells with over $setup_margin ns of setup slack may step down"

  # Cells go from the most slack down, and each keeps stepping while every check holds.
  set sized {}
  set steps 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set original [$inst getMaster]
    set hold_pins [hold_iterms $inst]
    set hold_before [lmap iterm $hold_pins {pin_value $iterm slack_min}]
    set stage_pins [next_stage_iterms $inst]
    set stage_before [lmap iterm $stage_pins {list [pin_value $iterm slack_max] [pin_value $iterm slew_max]}]
    while {[set master [smaller_master [$inst getMaster]]] ne ""} {
      set previous [$inst getMaster]
      $inst swapMaster $master
      set keep [drive_within_limits $inst $limits $setup_margin $slew_limit]
      foreach iterm $hold_pins before $hold_before {
        if {$keep && [pin_value $iterm slack_min] < min($before, $::env(ECO_HOLD_MARGIN))} {
          set keep 0
        }
      }
      foreach iterm $stage_pins before $stage_before {
        lassign $before slack slew
        if {$keep && ([pin_value $iterm slack_max] < min($slack, $setup_margin) - 1e-4 || [pin_value $iterm slew_max] > max($slew, $slew_limit))} {
          set keep 0
        }
      }
      if {!$keep} {
        $inst swapMaster $previous
        break
      }
      incr steps
    }
    if {[$inst getMaster] ne $original} {
      lappend sized [$inst getName]
    }
  }
  puts "recover: [llength $sized] cells sized down in $steps steps, [expr {[clock seconds] - $start}] s"

  # BUFFERS
  # A buffer goes only where the driver of its input can take the merged net within the margins.
  # The driver's slew and delay grow by its drive resistance times the load it takes over, and
  # the slew drop along each wire is scaled by the load that the wire now carries. Nets of one
  # buffer are claimed, so that no estimate leans on a net that another removal changes.
  set claimed [dict create]
  set buffers {}
  set drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(rebuffer|wire|load_slew|split|max_length)} [$inst getName]]} {
      continue
    }
    if {![regexp {__(clk)?buf_\d+$|__bufbuf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {[dict exists $claimed [$in_net getName]] || [dict exists $claimed [$out_net getName]]} {
      continue
    }
    if {"CLOCK" in [list [$in_net getSigType] [$out_net getSigType]] || [$in_net isDoNotTouch] || [$out_net isDoNotTouch]} {
      continue
    }
    if {[llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    set driver [net_drivers $in_net]
    if {[llength $driver] != 1 || [[[$driver getInst] getMaster] getType] ne "CORE" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set driver_pin [sta::db_to_sta_pin $driver]
    if {[get_property $driver_pin is_clock]} {
      continue
    }
    set port [get_property $driver_pin liberty_port]
    set resistance [get_property $port drive_resistance]
    set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
    if {![dict exists $limits $key] || ![string is double -strict $resistance] || $resistance <= 0} {
      continue
    }

    set in_cap [net_cap $in_net]
    set added [expr {[net_cap $out_net] - [get_property [get_property [sta::db_to_sta_pin $input] liberty_port] capacitance]}]
    set merged [expr {$in_cap + $added}]
    if {$merged >= $cap_share * [dict get $limits $key]} {
      continue
    }
    set growth [expr {$resistance * $added}]
    set driver_slew [expr {[pin_value $driver slew_max] + $growth}]
    set scale [expr {$in_cap > 0 ? $merged / $in_cap : 1.0}]
    set in_drop 0.0
    set worst $driver_slew
    foreach load [net_loads $in_net] {
      set drop [expr {max(0.0, [pin_value $load slew_max] - [pin_value $driver slew_max]) * $scale}]
      set in_drop [expr {max($in_drop, $drop)}]
      set worst [expr {max($worst, $driver_slew + $drop)}]
    }
    foreach load [net_loads $out_net] {
      set drop [expr {max(0.0, [pin_value $load slew_max] - [pin_value $output slew_max])}]
      set worst [expr {max($worst, $driver_slew + $in_drop + $drop)}]
    }
    if {$worst >= $slew_limit} {
      continue
    }
    # Setup counts the growth at the driver and a quarter of its slew growth at the next stage,
    # and gives no credit for the buffer delay that goes away. The cells on the merged net must
    # have the margin at their outputs too, since a slower edge on one input slows all of them.
    if {[pin_value $driver slack_max] - $growth - 0.25 * ($worst - [pin_value $driver slew_max]) <= $setup_margin} {
      continue
    }
    set side 1e30
    foreach load [concat [net_loads $in_net] [net_loads $out_net]] {
      if {[$load getInst] eq $inst} {
        continue
      }
      foreach pin [signal_iterms [$load getInst]] {
        if {[$pin isOutputSignal]} {
          set side [expr {min($side, [pin_value $pin slack_max])}]
        }
      }
    }
    if {$side <= $setup_margin} {
      continue
    }
    set buffer_delay [expr {[pin_value $output arrival_min] - [pin_value $input arrival_min]}]
    set hold [pin_value $output slack_min]
    if {$hold < 1e29 && $hold - max(0.0, $buffer_delay) < $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    dict set claimed [$in_net getName] 1
    dict set claimed [$out_net getName] 1
    lappend buffers $inst
    lappend drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }

  # remove_buffers with no instances strips every buffer in the design, the clock tree too, so
  # it is only called with a list, and the count of cells is checked after.
  set count [llength [$block getInsts]]
  set names [lmap inst $buffers {$inst getName}]
  if {[llength $buffers] > 0} {
    remove_buffers [lmap inst $buffers {sta::db_to_sta_inst $inst}]
  }
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed > [llength $buffers]} {
    error "recover: remove_buffers took $removed cells for [llength $buffers] listed"
  }
  puts "recover: $removed repair buffers removed, [expr {[clock seconds] - $start}] s"

  # LEGALIZE AND ROUTE
  set touched {}
  foreach name $sized {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend touched {*}[lmap iterm [signal_iterms $inst] {$iterm getNet}]
    }
  }
  foreach driver $drivers {
    lappend touched [[[$block findInst [lindex $driver 0]] findITerm [lindex $driver 1]] getNet]
  }
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  detailed_placement
  clear_keepouts
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [dict get $locations [$inst getName]] ne [$inst getLocation]} {
      lappend touched {*}[lmap iterm [signal_iterms $inst] {$iterm getNet}]
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "recover: [llength $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $folder/recover_congestion.rpt
  detailed_route -output_drc $folder/recover_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  # EXTRACTION
  extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
  write_spef $folder/recover_max.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES_MIN)
  write_spef $folder/recover_min.spef
  read_spef -corner slow $folder/recover_max.spef
  read_spef -corner fast $folder/recover_min.spef
  recover_report after $limits
  puts "recover: [llength $sized] cells sized down, $removed buffers removed, [expr {[clock seconds] - $start}] s"
}
