# BRANCH TRIM
# Each load of a tap's net starts a branch: a gate copy or a free buffer, and the leaf tree below
# it. Every branch is timed at ss on the parasitics at hand, the latest sets the target, and a
# branch that ends early by more than the threshold gets one trim buffer in front of its first
# cell, of the size whose delay brings it nearest the target. A branch never gets more than one.
set block [ord::get_db_block]
set db [ord::get_db]

proc trim_arrival {pin_name} {
  set arrival [get_property [get_pins [list $pin_name]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "trim: no arrival at $pin_name"
  }
  return $arrival
}

proc trim_pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The latest sink below a net, through the tree's buffers, as a pin name and its arrival.
proc trim_latest {net} {
  set latest {"" -1e9}
  if {$net eq "NULL"} {
    return $latest
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clkbuf_|__sdlclkp_} $master]} {
      set output [expr {[regexp {__sdlclkp_} $master] ? "GCLK" : "X"}]
      set below [trim_latest [[$inst findITerm $output] getNet]]
    } elseif {[regexp {__diode_} $master]} {
      continue
    } else {
      set name [trim_pin_name $iterm]
      set below [list $name [trim_arrival $name]]
    }
    if {[lindex $below 1] > [lindex $latest 1]} {
      set latest $below
    }
  }
  return $latest
}

proc trim_branches {} {
  global block
  set branches {}
  foreach tap [$block getInsts] {
    if {![regexp {^clk_tap_.*_end$} [$tap getName]]} {
      continue
    }
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__diode_} [[$inst getMaster] getName]]} {
        continue
      }
      set trim ""
      if {[regexp {^clk_trim_} [$inst getName]]} {
        set trim $inst
        foreach load [[[$inst findITerm X] getNet] getITerms] {
          if {![$load isOutputSignal]} {
            set iterm $load
          }
        }
        set inst [$iterm getInst]
      }
      set output [expr {[regexp {__sdlclkp_} [[$inst getMaster] getName]] ? "GCLK" : "X"}]
      lappend branches [list $tap $trim $inst $iterm [trim_latest [[$inst findITerm $output] getNet]]]
    }
  }
  return $branches
}

# Trim buffers are taken off first, so that every branch is judged bare.
proc trim_remove {} {
  set removed 0
  foreach branch [trim_branches] {
    lassign $branch tap trim inst iterm
    if {$trim eq ""} {
      continue
    }
    set tap_net [[$trim findITerm A] getNet]
    set output [[$trim findITerm X] getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $trim setDoNotTouch 0
    $iterm disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
    $iterm connect $tap_net
    $inst setDoNotTouch $kept
    incr removed
  }
  return $removed
}

proc trim_insert {iterm master name} {
  global block
  set inst [$iterm getInst]
  set tap_net [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set box [$inst getBBox]
  set trim [odb::dbInst_create $block $master $name]
  $trim setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}] [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  $trim setPlacementStatus PLACED
  $iterm disconnect
  [$trim findITerm A] connect $tap_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$trim findITerm X] connect $net
  $iterm connect $net
  $inst setDoNotTouch $kept
  return $trim
}

# A branch that ends early by more than a level gets one more level at the top of its leaf tree:
# its first cell's loads are split in two by place, each half behind a new level buffer at its
# centroid. Where the first cell already drives two such level buffers, each of them is split in
# turn, so that the branch grows as a tree and never as a chain.
proc trim_deepen {net} {
  global block db
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  set levels {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend loads $iterm
    if {[regexp {^clk_level_} [[$iterm getInst] getName]]} {
      lappend levels [$iterm getInst]
    }
  }
  if {[llength $levels] > 0 && [llength $levels] == [llength $loads]} {
    set added 0
    foreach level $levels {
      incr added [trim_deepen [[$level findITerm X] getNet]]
    }
    return $added
  }
  if {[llength $loads] == 1 && [regexp {__clkbuf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [trim_deepen [[[[lindex $loads 0] getInst] findITerm X] getNet]]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set places {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $places]
  set middle [expr {[llength $sorted] / 2}]
  set master [$db findMaster [lindex $::env(NATIVE_LEVEL_BUFFERS) 0]]
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    set x 0
    set y 0
    foreach place $half {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    set name clk_level_[incr ::trim_levels]
    while {[$block findInst $name] ne "NULL"} {
      set name clk_level_[incr ::trim_levels]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x / [llength $half] - [$master getWidth] / 2}] [expr {$y / [llength $half] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    foreach place $half {
      set load [lindex $place 2]
      set kept [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
      $load connect $output
      [$load getInst] setDoNotTouch $kept
    }
    $inst setDoNotTouch 1
    lappend ::trim_new_levels $inst
  }
  return 2
}

# A level buffer starts at the smallest size and grows, a size at a time, while its loads see more
# slew at ss than the level's limit.
proc trim_size_levels {} {
  global db
  set masters [lmap name $::env(NATIVE_LEVEL_BUFFERS) {$db findMaster $name}]
  set grown 0
  foreach inst $::trim_new_levels {
    foreach master [lrange $masters 1 end] {
      set slew 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          set slew [expr {max($slew, [get_property [get_pins [list [trim_pin_name $iterm]]] slew_max_rise])}]
        }
      }
      if {$slew <= $::env(NATIVE_LEVEL_SLEW)} {
        break
      }
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch 1
      incr grown
    }
  }
  set ::trim_new_levels {}
  return $grown
}
set ::trim_new_levels {}
set ::trim_levels 0

# The target is the latest bare branch, and stays so over the passes, so that no branch grows
# past it by chasing another that a level took past it.
proc trim_levels {parasitics} {
  estimate_parasitics $parasitics
  set target [tcl::mathfunc::max {*}[lmap branch [trim_branches] {lindex $branch 4 1}]]
  for {set pass 1} {$pass <= $::env(NATIVE_LEVEL_PASSES)} {incr pass} {
    estimate_parasitics $parasitics
    set branches [trim_branches]
    # On the global routes the new nets get routes of their own before the next pass is timed.
    if {$parasitics eq "-global_routing"} {
      global_route -start_incremental
    }
    set added 0
    set deepened 0
    foreach branch $branches {
      lassign $branch tap trim inst iterm latest
      if {$target - [lindex $latest 1] < $::env(NATIVE_LEVEL_STEP)} {
        continue
      }
      set output [expr {[regexp {__sdlclkp_} [[$inst getMaster] getName]] ? "GCLK" : "X"}]
      incr added [trim_deepen [[$inst findITerm $output] getNet]]
      incr deepened
    }
    puts [format "trim: pass %d, branches end %.3f to %.3f ns against %.3f ns, %d branches deepened with %d level buffers" $pass \
      [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 4 1}]] [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 4 1}]] \
      $target $deepened $added]
    if {$parasitics eq "-global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    estimate_parasitics $parasitics
    set grown [trim_size_levels]
    if {$grown > 0} {
      puts "trim: pass $pass, $grown level buffers grown a size for slew"
    }
    if {$added == 0} {
      break
    }
  }
}

# trim_balance PARASITICS: PARASITICS is the estimate_parasitics option of the stage.
proc trim_balance {parasitics} {
  global db
  set removed [trim_remove]
  estimate_parasitics $parasitics
  set branches [trim_branches]
  set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 4 1}]]
  set early [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 4 1}]]
  set masters [lmap name $::env(NATIVE_TRIM_BUFFERS) {$db findMaster $name}]

  # A trim buffer of the first size goes in front of every branch that ends early.
  set trimmed {}
  foreach branch $branches {
    lassign $branch tap trim inst iterm latest
    lassign $latest pin arrival
    if {$target - $arrival <= $::env(NATIVE_TRIM_THRESHOLD)} {
      continue
    }
    set trim [trim_insert $iterm [lindex $masters 0] clk_trim_[$inst getName]]
    lappend trimmed [list $trim $inst $iterm $pin $arrival]
  }
  estimate_parasitics $parasitics

  # Each trim buffer takes the size that brings its branch nearest the target, or goes again.
  set kept 0
  set late $early
  foreach entry $trimmed {
    lassign $entry trim inst iterm pin bare
    set best [list [expr {abs($target - $bare)}] ""]
    foreach master $masters {
      $trim swapMaster $master
      set arrival [trim_arrival $pin]
      if {abs($target - $arrival) < [lindex $best 0]} {
        set best [list [expr {abs($target - $arrival)}] $master]
      }
    }
    if {[lindex $best 1] eq ""} {
      set tap_net [[$trim findITerm A] getNet]
      set output [[$trim findITerm X] getNet]
      set kept_mark [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $output
      $iterm connect $tap_net
      $inst setDoNotTouch $kept_mark
      continue
    }
    $trim swapMaster [lindex $best 1]
    $trim setDoNotTouch 1
    incr kept
  }
  estimate_parasitics $parasitics
  foreach branch [lsort -real -index {4 1} [trim_branches]] {
    lassign $branch tap trim inst iterm latest
    puts [format "trim: %-48s %-26s %s ends %.3f ns" [$inst getName] [$tap getName] \
      [expr {$trim eq "" ? "bare" : [[$trim getMaster] getName]}] [lindex $latest 1]]
  }
  set ends [lmap branch [trim_branches] {lindex $branch 4 1}]
  puts [format "trim: %d branches end %.3f to %.3f ns at ss bare; %d trim buffers (%d taken off first); they now end %.3f to %.3f ns" \
    [llength $branches] $early $target $kept $removed [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
}
