# CLOCK BALANCE ON THE GLOBAL ROUTES
# The branches were balanced on the placement's estimate, and the global routes move their ends
# by a few tenths of a nanosecond. Each branch is timed again at ss on the routes' estimate, the
# latest branch without balance buffers sets the target, and each chain of balance buffers gains
# or loses buffers until its branch ends within half a step of it. Repair and routing follow.
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_arrival {inst pin} {
  set arrival [get_property [get_pins [list [$inst getName]/$pin]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "balance: no arrival at [$inst getName]/$pin"
  }
  return $arrival
}

proc latest_arrival {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clkbuf_} [$inst getName]]} {
      set latest [expr {max($latest, [latest_arrival [[$inst findITerm X] getNet]])}]
      continue
    }
    set latest [expr {max($latest, [pin_arrival $inst [[$iterm getMTerm] getName]])}]
  }
  return $latest
}

# Each load of a tap's net starts a branch: its chain of balance buffers, if any, then its first
# cell, a gate or the buffer of the region's free registers.
set branches {}
foreach tap [$block getInsts] {
  if {![regexp {^clk_tree_.*_tap$} [$tap getName]]} {
    continue
  }
  set tap_net [[$tap findITerm X] getNet]
  set tap_time [pin_arrival $tap X]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set chain {}
    set inst [$iterm getInst]
    if {[regexp {__diode_} [[$inst getMaster] getName]]} {
      continue
    }
    while {[regexp {^clk_balance_} [$inst getName]]} {
      lappend chain $inst
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          set iterm $load
        }
      }
      set inst [$iterm getInst]
    }
    set output [expr {[regexp {__sdlclkp_} [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set latest [latest_arrival [[$inst findITerm $output] getNet]]
    set chain_delay [expr {[pin_arrival $inst [[$iterm getMTerm] getName]] - $tap_time}]
    lappend branches [list $tap_net $inst $iterm $chain [expr {$latest - $chain_delay}] $latest]
  }
}
set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 4}]]
set step $::env(NATIVE_BALANCE_STEP)
set balance_master [$db findMaster $::env(NATIVE_BALANCE_BUFFER)]
set added 0
set removed 0
set touched {}
foreach branch $branches {
  lassign $branch tap_net inst iterm chain bare latest
  set wanted [expr {int(round(($target - $bare) / $step))}]
  if {$wanted == [llength $chain]} {
    continue
  }
  lappend touched $tap_net

  # The chain is built again from the tap with the wanted count, at the place of the branch's first cell.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  foreach buffer $chain {
    $buffer setDoNotTouch 0
  }
  foreach buffer $chain {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  set net $tap_net
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$balance_master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$balance_master getHeight] / 2}]
  for {set index 0} {$index < $wanted} {incr index} {
    set buffer [odb::dbInst_create $block $balance_master clk_balance_[$inst getName]_global$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_balance_[$inst getName]_global${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setDoNotTouch 1
    incr added
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}
puts [format "balance: branches end %.3f to %.3f ns at ss before the balance on the global routes, target %.3f ns, %d balance buffers added and %d removed" \
  [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 5}]] [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 5}]] \
  $target $added $removed]

