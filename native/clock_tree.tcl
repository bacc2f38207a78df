set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tree_master [$db findMaster $::env(NATIVE_TREE_BUFFER)]
set spacing [expr {$::env(NATIVE_REPEATER_SPACING) * $units}]
set tree_cells {}
set tree_nets {}

# SINKS
# Clock pins of registers, latches and macros, found on the clock port's net and behind each clock gate.
proc is_clock_gate {inst} {
  return [regexp {__sdlclkp_} [[$inst getMaster] getName]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_clock_gate $inst]} {
      if {$pin ne "CLK"} {
        error "clock_tree: [$inst getName]/$pin is on a clock net"
      }
      continue
    }
    if {[[$inst getMaster] isBlock] || $pin in {CLK CLK_N GATE GATE_N}} {
      lappend sinks $iterm
      continue
    }
    error "clock_tree: [$inst getName]/$pin on [$net getName] is neither a clock pin nor a gate"
  }
  return $sinks
}

proc clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set clock_net [[$block findBTerm clk] getNet]
set free_sinks [clock_sinks $clock_net]
set gates [clock_gates $clock_net]
if {[llength $free_sinks] + [llength $gates] != [llength [$clock_net getITerms]]} {
  error "clock_tree: the clk net holds loads other than clock pins and gates"
}

# Every register counts by its own place, behind a gate or not, so that the regions follow the
# registers. A macro counts by the place of its clock pin.
proc sink_place {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [centre $inst]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set points {}
foreach iterm $free_sinks {
  lappend points [concat [sink_place $iterm] [list free $iterm]]
}
foreach gate $gates {
  foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
    lappend points [concat [sink_place $iterm] [list $gate $iterm]]
  }
}
puts "clock_tree: [llength $free_sinks] free clock pins and [llength $gates] gates with [expr {[llength $points] - [llength $free_sinks]}] pins"

# PLACES CLEAR OF MACROS
# A tree cell whose place falls on a macro goes to the nearest point outside it, 5 um off its edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]

proc clear_of_macros {point} {
  global macro_boxes units core
  lassign $point x y
  set gap [expr {5 * $units}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $gap || $x >= $x1 + $gap || $y <= $y0 - $gap || $y >= $y1 + $gap} {
      continue
    }
    set moves [list [list [expr {$x0 - $gap - $x}] 0] [list [expr {$x1 + $gap - $x}] 0] \
                    [list 0 [expr {$y0 - $gap - $y}]] [list 0 [expr {$y1 + $gap - $y}]]]
    set best ""
    foreach move $moves {
      lassign $move dx dy
      set nx [expr {$x + $dx}]
      set ny [expr {$y + $dy}]
      if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} {
        continue
      }
      set length [expr {abs($dx) + abs($dy)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $nx $ny]
      }
    }
    lassign $best length x y
  }
  return [list $x $y]
}

# TREE CELLS
# Capture registers are dont_touch, so their clock pin is moved with the mark lifted for the moment.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

proc add_buffer {name point input_net} {
  global block tree_master units tree_cells tree_nets
  lassign [clear_of_macros $point] x y
  set inst [odb::dbInst_create $block $tree_master $name]
  $inst setLocation [expr {$x - [$tree_master getWidth] / 2}] [expr {$y - [$tree_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend tree_cells $inst
  lappend tree_nets $output
  return $output
}

# REGIONS
# The regions follow the floorplan: the logic band west of the macros, the free rows south and
# north of them, and each macro column with its channels and capture strips. Each is then cut at its median
# along its long side into as many regions as its setting asks, and each column into its strips.
set column_boxes {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  set last [lindex $column_boxes end]
  if {$last ne "" && $x0 < [lindex $last 2]} {
    set column_boxes [lreplace $column_boxes end end [list [lindex $last 0] [expr {min([lindex $last 1], $y0)}] \
      [expr {max([lindex $last 2], $x1)}] [expr {max([lindex $last 3], $y1)}]]]
  } else {
    lappend column_boxes $box
  }
}
set half_channel [expr {$::env(MACRO_CHANNEL) * $units / 2}]
set band_east [expr {[lindex $column_boxes 0 0] - $half_channel}]
set stack_south [expr {[tcl::mathfunc::min {*}[lmap box $column_boxes {lindex $box 1}]] - $half_channel}]
set stack_north [expr {[tcl::mathfunc::max {*}[lmap box $column_boxes {lindex $box 3}]] + $half_channel}]

proc area_of {point} {
  global band_east stack_south stack_north column_boxes
  lassign $point x y
  if {$x < $band_east} {
    return band
  }
  if {$y < $stack_south} {
    return south
  }
  if {$y > $stack_north} {
    return north
  }
  set best 0
  set best_distance ""
  set index 0
  foreach box $column_boxes {
    set distance [expr {abs($x - ([lindex $box 0] + [lindex $box 2]) / 2)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return column$best
}

proc cut {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low_parts [expr {$parts / 2}]
  set middle [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat [cut [lrange $sorted 0 [expr {$middle - 1}]] $low_parts] [cut [lrange $sorted $middle end] [expr {$parts - $low_parts}]]]
}

set areas [dict create]
foreach point $points {
  dict lappend areas [area_of $point] $point
}
array set parts [list band $::env(NATIVE_BAND_REGIONS) south $::env(NATIVE_SOUTH_REGIONS) north $::env(NATIVE_NORTH_REGIONS)]
# In a macro column the registers stand in the capture strips at the macros' read faces, so a
# column is cut wherever two registers in order of height lie further apart than the gap.
proc strips {points} {
  global units
  set groups {}
  set group {}
  set last ""
  foreach point [lsort -integer -index 1 $points] {
    if {$last ne "" && [lindex $point 1] - $last > $::env(NATIVE_COLUMN_GAP) * $units} {
      lappend groups $group
      set group {}
    }
    lappend group $point
    set last [lindex $point 1]
  }
  lappend groups $group
  return $groups
}

set regions {}
foreach area [lsort [dict keys $areas]] {
  if {[info exists parts($area)]} {
    set groups [cut [dict get $areas $area] $parts($area)]
  } else {
    set groups [strips [dict get $areas $area]]
  }
  set index 0
  foreach members $groups {
    lappend regions [list ${area}_$index [centroid $members] $members]
    incr index
  }
}

# H-TREE
# The centre stands at the centroid of every register. Each run to a tap starts with its own
# clkbuf_8 there, so that a quadrant's net drives only the run buffers.
proc quadrants {regions point} {
  lassign $point x y
  set groups [dict create]
  foreach region $regions {
    lassign [lindex $region 1] rx ry
    dict lappend groups [expr {$rx >= $x}][expr {$ry >= $y}] $region
  }
  return [dict values $groups]
}

# A run of wire from one point to the next starts with a buffer and gets a repeater wherever the
# run since the last buffer reaches the spacing. It goes down or up first and then across, and
# returns the net that arrives at the far end.
proc add_run {name from to input_net} {
  global spacing units
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set net [add_buffer $name $from $input_net]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set run [expr {$length * $stage / $stages}]
    if {$run <= abs($y1 - $y0)} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $run : -$run)}]]
    } else {
      set across [expr {$run - abs($y1 - $y0)}]
      set point [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
    }
    set net [add_buffer ${name}_repeater$stage $point $net]
  }
  return $net
}

# The first level is one buffer for each quadrant around the centre, and the second one run from
# there to each tap of the quadrant, so that every tap is reached along the shortest way.
set taps {}
proc branch {name point net regions} {
  global taps
  set quadrant 0
  foreach group [quadrants $regions $point] {
    set quadrant_net [add_buffer ${name}_$quadrant $point $net]
    set side 0
    foreach region $group {
      lassign $region region_name target members
      set run_net [add_run ${name}_${quadrant}_$side $point $target $quadrant_net]
      set tap_net [add_buffer ${name}_${quadrant}_${side}_tap $target $run_net]
      lappend taps [list $region_name $target $tap_net $members]
      incr side
    }
    incr quadrant
  }
}

# TRUNK
# The root stands at the clk pin, and the trunk takes the clock to the centroid of every register.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 10 * $units}]]
foreach iterm [$clock_net getITerms] {
  move_pin $iterm NULL
}
set centre_point [centroid $points]
set trunk_net [add_run clk_trunk $root_point $centre_point $clock_net]
branch clk_tree $centre_point $trunk_net $regions

# TAPS AND GATE COPIES
# At each tap one buffer takes the region's free registers, and a copy of each cloned gate its
# registers of that gate, so that both kinds of branch start with one cell at the tap. A copy
# stands at its registers' centroid, or within a short reach of the tap toward it, so that the
# tap's own net stays short. The other
# gates join the tap of the region that holds most of their registers.
set cloned_gates {}
foreach gate $gates {
  foreach pattern $::env(NATIVE_CLONED_GATES) {
    if {[string match $pattern [$gate getName]]} {
      lappend cloned_gates $gate
      break
    }
  }
}
set free_master [$db findMaster $::env(NATIVE_FREE_BUFFER)]
set leaf_nets {}
set gate_votes [dict create]
set tap_index 0
foreach tap $taps {
  lassign $tap name point tap_net members
  set free {}
  set gated [dict create]
  foreach member $members {
    lassign $member x y owner iterm
    if {$owner eq "free"} {
      lappend free $iterm
    } elseif {$owner in $cloned_gates} {
      dict lappend gated $owner [list $x $y $iterm]
    } else {
      dict incr gate_votes [$owner getName],$tap_index
    }
  }

  if {[llength $free] > 0} {
    set saved $tree_master
    set tree_master $free_master
    set free_net [add_buffer clk_${name}_free $point $tap_net]
    set tree_master $saved
    foreach iterm $free {
      move_pin $iterm $free_net
    }
    lappend leaf_nets $free_net
  }

  set report {}
  dict for {gate registers} $gated {
    set gate_net [[$gate findITerm GCLK] getNet]
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$name]
    lassign $point tap_x tap_y
    lassign [centroid $registers] x y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    set reach [expr {$::env(NATIVE_GATE_REACH) * $units}]
    if {$distance > $reach} {
      set x [expr {$tap_x + round(($x - $tap_x) * $reach / $distance)}]
      set y [expr {$tap_y + round(($y - $tap_y) * $reach / $distance)}]
    }
    lassign [clear_of_macros [list $x $y]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $tap_net
    set copy_net [odb::dbNet_create $block [$gate_net getName]_$name]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach register $registers {
      move_pin [lindex $register 2] $copy_net
    }
    lappend leaf_nets $copy_net
    lappend tree_cells $copy
    lappend report "[llength $registers] of [$gate getName]"
  }
  puts [format "clock_tree: region %s at %.0f %.0f um: %d free clock pins, %s" $name \
    [expr {[lindex $point 0] / double($units)}] [expr {[lindex $point 1] / double($units)}] [llength $free] [join $report {, }]]
  incr tap_index
}

# The cloned gates now drive nothing, since each of their registers has a copy in its region.
foreach gate $cloned_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  if {[llength [$gate_net getITerms]] != 1} {
    error "clock_tree: [$gate getName] keeps loads after the copies"
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gate_net
}

foreach gate $gates {
  if {$gate in $cloned_gates} {
    continue
  }
  set best -1
  set best_votes 0
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set key [$gate getName],$index
    if {[dict exists $gate_votes $key] && [dict get $gate_votes $key] > $best_votes} {
      set best $index
      set best_votes [dict get $gate_votes $key]
    }
  }
  move_pin [$gate findITerm CLK] [lindex $taps $best 2]
  lappend leaf_nets [[$gate findITerm GCLK] getNet]
  puts "clock_tree: [$gate getName] on the tap of region [lindex $taps $best 0]"
}

# LAYERS AND PROTECTION
# The trunk routes on met4 and met5, and repair leaves the tree's cells as they are. The runs to
# the taps keep the clock layers of the other clock nets: held to met4 and met5 between the grid's
# straps, they read up to a third more capacitance in sign-off's extraction than in the router's,
# which put their taps 0.1 ns late against the estimate and failed hold at every corner.
foreach net $tree_nets {
  if {[string match clk_trunk* [$net getName]]} {
    set_net_routing -layers met4-met5 [$net getName]
  }
}
global_connect
foreach inst $tree_cells {
  set_dont_touch [get_cells [list [$inst getName]]]
}
puts "clock_tree: [llength $tree_cells] cells in trunk, H-tree, taps and gate copies, [llength $leaf_nets] leaf nets"

# LEAF TREES
set leaf_names {}
foreach net $leaf_nets {
  lappend leaf_names [$net getName]
}
lappend leaf_names [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_names -root_buf $::env(NATIVE_TREE_BUFFER) -buf_list $::env(NATIVE_LEAF_BUFFERS) \
  -sink_clustering_size $::env(NATIVE_LEAF_SINKS) -max_slew $::env(NATIVE_LEAF_SLEW) -max_skew $::env(NATIVE_LEAF_SKEW) \
  -distance_between_buffers $::env(NATIVE_LEAF_DISTANCE)

# BALANCE
# The leaf trees differ in depth and the taps in distance from the root. Each branch below a tap
# is timed at ss on the placement's estimate, and every branch that ends early by more than a
# step gets as many clkbuf_4 in front of its first cell as steps fit, so that all end near the latest.
estimate_parasitics -placement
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
    set pin [get_pins -quiet [list [$inst getName]/[[$iterm getMTerm] getName]]]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

set branches {}
foreach tap $taps {
  foreach iterm [[lindex $tap 2] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
    lappend branches [list $inst $iterm [latest_arrival [[$inst findITerm $output] getNet]]]
  }
}
set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]]
foreach branch [lrange [lsort -real -decreasing -index 2 $branches] 0 7] {
  puts [format "clock_tree: branch of %s ends %.3f ns at ss" [[lindex $branch 0] getName] [lindex $branch 2]]
}
set balance_master [$db findMaster $::env(NATIVE_BALANCE_BUFFER)]
set padded 0
foreach branch $branches {
  lassign $branch inst iterm latest
  set count [expr {int(round(($target - $latest) / $::env(NATIVE_BALANCE_STEP)))}]
  if {$count == 0} {
    continue
  }
  set net [$iterm getNet]
  set point [centre $inst]
  set tree_master $balance_master
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer clk_balance_[$inst getName]_$index $point $net]
    incr padded
  }
  set tree_master [$db findMaster $::env(NATIVE_TREE_BUFFER)]
  move_pin $iterm $net
}
global_connect
if {$padded > 0} {
  foreach inst [lrange $tree_cells end-[expr {$padded - 1}] end] {
    set_dont_touch [get_cells [list [$inst getName]]]
  }
}
puts [format "clock_tree: branches end %.3f to %.3f ns at ss before the balance, %d balance buffers" \
  [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 2}]] $target $padded]
