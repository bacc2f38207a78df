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

proc add_cell {master name point input_net} {
  global block tree_cells tree_nets
  lassign $point x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend tree_cells $inst
  lappend tree_nets $output
  return $output
}

proc add_buffer {name point input_net} {
  global tree_master
  return [add_cell $tree_master $name [clear_of_macros $point] $input_net]
}

# REGIONS
# The regions follow the floorplan: the logic band west of the macros, the free rows south and
# north of them, and the channels between the macro rows with their capture strips. The band and
# the rows are cut at their median along the long side into as many regions as their settings
# ask. The channels are told apart by height, wherever two registers in order of height lie
# further apart than the gap, in each macro column, so that a region holds one capture strip.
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
  set column 0
  foreach box [lrange $column_boxes 1 end] {
    if {$x >= [lindex $box 0]} {
      incr column
    }
  }
  return channel$column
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

proc channels {points} {
  global units
  set groups {}
  set group {}
  set last ""
  foreach point [lsort -integer -index 1 $points] {
    if {$last ne "" && [lindex $point 1] - $last > $::env(NATIVE_CHANNEL_GAP) * $units} {
      lappend groups $group
      set group {}
    }
    lappend group $point
    set last [lindex $point 1]
  }
  lappend groups $group
  return $groups
}

set areas [dict create]
foreach point $points {
  dict lappend areas [area_of $point] $point
}
array set parts [list band $::env(NATIVE_BAND_REGIONS) south $::env(NATIVE_SOUTH_REGIONS) north $::env(NATIVE_NORTH_REGIONS)]
set regions {}
foreach area [lsort [dict keys $areas]] {
  if {[info exists parts($area)]} {
    set groups [cut [dict get $areas $area] $parts($area)]
  } else {
    set groups [channels [dict get $areas $area]]
  }
  set index 0
  foreach members $groups {
    lappend regions [list ${area}_$index [clear_of_macros [centroid $members]] $members]
    incr index
  }
}

# ROUTING GRID
# Clock runs cannot cross the SRAMs, so distances are counted on a grid of free places around
# them, and every stage of a run is an L between free places.
set grid [expr {$::env(NATIVE_GRID) * $units}]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set grid_columns [expr {([$core xMax] - $grid_x0) / $grid}]
set grid_rows [expr {([$core yMax] - $grid_y0) / $grid}]
set free [lrepeat [expr {$grid_columns * $grid_rows}] 1]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set gap [expr {2 * $units}]
  set i0 [expr {max(0, int(ceil(double($x0 - $gap - $grid_x0) / $grid)))}]
  set i1 [expr {min($grid_columns - 1, ($x1 + $gap - $grid_x0) / $grid)}]
  set j0 [expr {max(0, int(ceil(double($y0 - $gap - $grid_y0) / $grid)))}]
  set j1 [expr {min($grid_rows - 1, ($y1 + $gap - $grid_y0) / $grid)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      lset free [expr {$j * $grid_columns + $i}] 0
    }
  }
}

proc grid_cell {point} {
  global grid grid_x0 grid_y0 grid_columns grid_rows
  lassign $point x y
  set i [expr {min($grid_columns - 1, max(0, int(round(double($x - $grid_x0) / $grid))))}]
  set j [expr {min($grid_rows - 1, max(0, int(round(double($y - $grid_y0) / $grid))))}]
  return [expr {$j * $grid_columns + $i}]
}

proc grid_point {cell} {
  global grid grid_x0 grid_y0 grid_columns
  return [list [expr {$grid_x0 + ($cell % $grid_columns) * $grid}] [expr {$grid_y0 + ($cell / $grid_columns) * $grid}]]
}

# Distance in grid steps from one place to every free place, by breadth-first search.
array set distance_maps {}
proc distances {point} {
  global free grid_columns grid_rows distance_maps
  set start [grid_cell [clear_of_macros $point]]
  if {[info exists distance_maps($start)]} {
    return $distance_maps($start)
  }
  set count [expr {$grid_columns * $grid_rows}]
  set map [lrepeat $count -1]
  lset map $start 0
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    set next [expr {[lindex $map $cell] + 1}]
    set i [expr {$cell % $grid_columns}]
    set neighbours {}
    if {$i > 0} { lappend neighbours [expr {$cell - 1}] }
    if {$i < $grid_columns - 1} { lappend neighbours [expr {$cell + 1}] }
    if {$cell >= $grid_columns} { lappend neighbours [expr {$cell - $grid_columns}] }
    if {$cell + $grid_columns < $count} { lappend neighbours [expr {$cell + $grid_columns}] }
    foreach neighbour $neighbours {
      if {[lindex $free $neighbour] && [lindex $map $neighbour] < 0} {
        lset map $neighbour $next
        lappend queue $neighbour
      }
    }
  }
  set distance_maps($start) $map
  return $map
}

proc route_length {from to} {
  global grid
  return [expr {[lindex [distances $to] [grid_cell [clear_of_macros $from]]] * $grid}]
}

# A stage from one place to another is routable as drawn when one of its two L shapes stays on free places.
proc l_free {from to} {
  global free grid_columns
  set a [grid_cell $from]
  set b [grid_cell $to]
  set ai [expr {$a % $grid_columns}]
  set aj [expr {$a / $grid_columns}]
  set bi [expr {$b % $grid_columns}]
  set bj [expr {$b / $grid_columns}]
  foreach corner [list [list $bi $aj] [list $ai $bj]] {
    lassign $corner ci cj
    set clear 1
    foreach {i0 j0 i1 j1} [list $ai $aj $ci $cj $ci $cj $bi $bj] {
      set di [expr {$i1 > $i0 ? 1 : -1}]
      set dj [expr {$j1 > $j0 ? 1 : -1}]
      for {set i $i0} {$i != $i1 + $di && $clear} {incr i $di} {
        for {set j $j0} {$j != $j1 + $dj && $clear} {incr j $dj} {
          if {![lindex $free [expr {$j * $grid_columns + $i}]]} {
            set clear 0
          }
        }
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# MATCHED RUNS
# A run from one place to another is a number of stages of one length, each an L between free
# places, so that every run of a level carries the same wire and the same buffers whatever the
# distance it covers. A run shorter than its level's length zigzags. Each next place is taken on
# the ring at the stage length around the last one, closest to its share of the remaining route.
proc run_places {from to stages length} {
  global grid grid_columns grid_rows free units
  set map [distances $to]
  set from [clear_of_macros $from]
  set total [lindex $map [grid_cell $from]]
  set steps [expr {int(round(double($length) / $grid))}]
  set places {}
  set here [grid_cell $from]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set left [expr {$stages - $stage}]
    set aim [expr {double($total) * $left / $stages}]
    set hi [expr {$here % $grid_columns}]
    set hj [expr {$here / $grid_columns}]
    set best ""
    for {set di [expr {-$steps}]} {$di <= $steps} {incr di} {
      set rest [expr {$steps - abs($di)}]
      foreach dj [lsort -unique [list $rest [expr {-$rest}]]] {
        set i [expr {$hi + $di}]
        set j [expr {$hj + $dj}]
        if {$i < 0 || $j < 0 || $i >= $grid_columns || $j >= $grid_rows} {
          continue
        }
        set cell [expr {$j * $grid_columns + $i}]
        if {![lindex $free $cell]} {
          continue
        }
        set remaining [lindex $map $cell]
        if {$remaining < 0 || ![l_free [grid_point $here] [grid_point $cell]]} {
          continue
        }
        # The place must leave a route that the remaining stages can cover, and the last but one
        # must lie one stage from the end. Where the free space allows neither, the nearest wins.
        if {$left == 1} {
          set score [expr {abs($remaining - $steps)}]
        } else {
          set score [expr {0.25 * abs($remaining - $aim) + max(0, $remaining - $left * $steps)}]
        }
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $cell]
        }
      }
    }
    if {$best eq ""} {
      # No free place on the ring: step along the route instead, and the run comes out short.
      set best [list 0 [route_step $here $map $steps]]
      puts "clock_tree: run from [grid_point [grid_cell $from]] to $to comes out short at stage $stage"
    } elseif {[lindex $best 0] > 2 && ($left == 1 || [lindex [distances $to] [lindex $best 1]] > $left * $steps)} {
      puts [format "clock_tree: run from %s to %s misses its length at stage %d" [lmap value [grid_point [grid_cell $from]] {expr {$value / $units}}] \
        [lmap value $to {expr {$value / $units}}] $stage]
    }
    set here [lindex $best 1]
    lappend places [grid_point $here]
  }
  lappend places $to
  return $places
}

proc route_step {here map steps} {
  global grid_columns
  for {set step 0} {$step < $steps && [lindex $map $here] > 0} {incr step} {
    set i [expr {$here % $grid_columns}]
    foreach neighbour [list [expr {$here - 1}] [expr {$here + 1}] [expr {$here - $grid_columns}] [expr {$here + $grid_columns}]] {
      if {$neighbour >= 0 && $neighbour < [llength $map] && [lindex $map $neighbour] == [lindex $map $here] - 1} {
        set here $neighbour
        break
      }
    }
  }
  return $here
}

# A run starts with its own buffer at its first place, driven from the branch point, and ends with
# the buffer at its last place, which drives the next branch point or the region.
proc add_run {name from to stages length input_net} {
  set places [run_places $from $to $stages $length]
  set net [add_buffer $name $from $input_net]
  set index 1
  foreach place $places {
    set suffix [expr {$index == [llength $places] ? "end" : $index}]
    set net [add_buffer ${name}_$suffix $place $net]
    incr index
  }
  return $net
}

# GATE COPIES AND BRANCHES
# Each region's registers are sorted into branches: the free ones behind one clkbuf_4, and those of
# each gate behind a copy of the gate. A gate is copied into a region only where it holds enough
# registers there to fill a leaf tree. Its registers in other regions join its copy in the nearest
# region that has one within reach, and otherwise get a copy of their own, which the gate's
# smaller groups within reach join in turn, from the largest group down. The free registers of a
# small group join the nearest region's free buffer in the same way.
set counts [dict create]
set index 0
foreach region $regions {
  foreach member [lindex $region 2] {
    dict incr counts [lindex $member 2],$index
  }
  incr index
}
proc region_distance {a b} {
  global regions
  lassign [lindex $regions $a 1] ax ay
  lassign [lindex $regions $b 1] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set homes [dict create]
foreach owner [concat free $gates] {
  set minimum [expr {$owner eq "free" ? $::env(NATIVE_FREE_MINIMUM) : $::env(NATIVE_GATED_MINIMUM)}]
  set kept {}
  set most -1
  set most_count 0
  for {set index 0} {$index < [llength $regions]} {incr index} {
    set count [expr {[dict exists $counts $owner,$index] ? [dict get $counts $owner,$index] : 0}]
    if {$count >= $minimum} {
      lappend kept $index
    }
    if {$count > $most_count} {
      set most $index
      set most_count $count
    }
  }
  if {[llength $kept] == 0} {
    set kept [list $most]
  }
  set order {}
  for {set index 0} {$index < [llength $regions]} {incr index} {
    if {[dict exists $counts $owner,$index]} {
      lappend order [list $index [dict get $counts $owner,$index]]
    }
  }
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set index [lindex $entry 0]
    set home [lindex $kept 0]
    foreach candidate $kept {
      if {[region_distance $index $candidate] < [region_distance $index $home]} {
        set home $candidate
      }
    }
    if {[region_distance $index $home] > $::env(NATIVE_JOIN_REACH) * $units} {
      set home $index
      lappend kept $index
    }
    dict set homes $owner,$index $home
  }
}

# HUBS
# The taps are grouped around a few hubs by k-means on the routed distance, starting from the tap
# furthest from the clock pin and adding the tap furthest from the hubs so far. Each hub stands at
# the free place with the least routed distance to its furthest tap.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_point [clear_of_macros [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 10 * $units}]]]
set tap_points [lmap region $regions {lindex $region 1}]
set pin_map [distances $root_point]
set tap_maps [lmap point $tap_points {distances $point}]

proc furthest_tap {hubs} {
  global tap_maps
  set best -1
  set best_distance -1
  set index 0
  foreach map $tap_maps {
    set nearest ""
    foreach hub $hubs {
      set distance [lindex $map [grid_cell $hub]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $best_distance} {
      set best $index
      set best_distance $nearest
    }
    incr index
  }
  return $best
}

proc minimax_place {indices} {
  global tap_maps tap_points free grid grid_columns
  set xs [lmap index $indices {lindex $tap_points $index 0}]
  set ys [lmap index $indices {lindex $tap_points $index 1}]
  set stride [expr {2 * $grid}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - 5 * $stride}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 5 * $stride}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - 5 * $stride}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + 5 * $stride}]
  set best ""
  for {set x $x0} {$x <= $x1} {incr x $stride} {
    for {set y $y0} {$y <= $y1} {incr y $stride} {
      set cell [grid_cell [list $x $y]]
      if {![lindex $free $cell]} {
        continue
      }
      set worst 0
      foreach index $indices {
        set distance [lindex $tap_maps $index $cell]
        if {$distance < 0} {
          set worst 1e9
          break
        }
        set worst [expr {max($worst, $distance)}]
      }
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst [grid_point $cell]]
      }
    }
  }
  return [lindex $best 1]
}

proc group_taps {hubs} {
  global tap_maps
  set members [lrepeat [llength $hubs] {}]
  set index 0
  foreach map $tap_maps {
    set nearest 0
    for {set hub 1} {$hub < [llength $hubs]} {incr hub} {
      if {[lindex $map [grid_cell [lindex $hubs $hub]]] < [lindex $map [grid_cell [lindex $hubs $nearest]]]} {
        set nearest $hub
      }
    }
    lset members $nearest [concat [lindex $members $nearest] $index]
    incr index
  }
  return $members
}

# Each start gives its own grouping, and the one whose longest run from a hub to a tap is
# shortest is kept, since every tap's run takes that length.
set best ""
for {set start 0} {$start < [llength $tap_points]} {incr start $::env(NATIVE_HUB_START_STEP)} {
  set hubs [list [lindex $tap_points $start]]
  while {[llength $hubs] < $::env(NATIVE_HUBS)} {
    lappend hubs [lindex $tap_points [furthest_tap $hubs]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set members [group_taps $hubs]
    set moved {}
    foreach group $members hub $hubs {
      lappend moved [expr {[llength $group] > 0 ? [minimax_place $group] : $hub}]
    }
    if {$moved eq $hubs} {
      break
    }
    set hubs $moved
  }
  set members [group_taps $hubs]
  set longest 0
  for {set hub 0} {$hub < [llength $hubs]} {incr hub} {
    foreach index [lindex $members $hub] {
      set longest [expr {max($longest, [lindex $tap_maps $index [grid_cell [lindex $hubs $hub]]])}]
    }
  }
  if {$best eq "" || $longest < [lindex $best 0]} {
    set best [list $longest $hubs $members]
  }
}
lassign $best longest hubs members

# The trunk ends at the free place with the least route from the pin through it to the furthest
# hub, and of those the one nearest the hubs, so that the runs of the first level stay short.
set hub_maps [lmap hub $hubs {distances $hub}]
set best ""
for {set cell 0} {$cell < [llength $free]} {incr cell 2} {
  if {![lindex $free $cell] || [lindex $pin_map $cell] < 0} {
    continue
  }
  set worst 0
  foreach map $hub_maps {
    set worst [expr {max($worst, [lindex $map $cell])}]
  }
  set score [list [expr {[lindex $pin_map $cell] + $worst}] $worst]
  if {$best eq "" || [lindex $score 0] < [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && $worst < [lindex $best 1])} {
    set best [concat $score $cell]
  }
}
set feed_point [grid_point [lindex $best 2]]

# LEVELS
# Every level's runs take the stage count that its longest run needs at the repeater spacing,
# and share that stage length.
set trunk_length [route_length $root_point $feed_point]
set first_length [tcl::mathfunc::max {*}[lmap hub $hubs {route_length $feed_point $hub}]]
set second_length 0
for {set hub 0} {$hub < [llength $hubs]} {incr hub} {
  foreach index [lindex $members $hub] {
    set second_length [expr {max($second_length, [route_length [lindex $hubs $hub] [lindex $tap_points $index]])}]
  }
}
proc stages_of {length} {
  global spacing
  return [expr {max(1, int(ceil(double($length) / $spacing)))}]
}
set trunk_stages [stages_of $trunk_length]
set first_stages [stages_of $first_length]
set second_stages [stages_of $second_length]
proc um {value} {
  global units
  return [expr {round(double($value) / $units)}]
}
puts [format "clock_tree: feed at %s um, trunk %d um in %d stages, %d hubs with runs of %d um in %d stages, %d taps with runs of %d um in %d stages" \
  [lmap value $feed_point {um $value}] [um $trunk_length] $trunk_stages [llength $hubs] [um $first_length] $first_stages \
  [llength $regions] [um $second_length] $second_stages]

# TRUNK, HUBS AND TAPS
foreach iterm [$clock_net getITerms] {
  move_pin $iterm NULL
}
set feed_net [add_run clk_trunk $root_point $feed_point $trunk_stages [expr {$trunk_length / $trunk_stages}] $clock_net]
set taps {}
for {set hub 0} {$hub < [llength $hubs]} {incr hub} {
  set hub_point [lindex $hubs $hub]
  puts [format "clock_tree: hub %d at %s um: %d taps" $hub [lmap value $hub_point {um $value}] [llength [lindex $members $hub]]]
  set hub_net [add_run clk_hub$hub $feed_point $hub_point $first_stages [expr {$first_length / $first_stages}] $feed_net]
  foreach index [lindex $members $hub] {
    lassign [lindex $regions $index] name point
    set tap_net [add_run clk_tap_$name $hub_point $point $second_stages [expr {$second_length / $second_stages}] $hub_net]
    lappend taps [list $index $name $point $tap_net]
  }
}

# BRANCHES AT THE TAPS
# A copy stands at its registers' centroid, or within a short reach of the tap toward it, so that
# the tap's own net stays short.
set free_master [$db findMaster $::env(NATIVE_FREE_BUFFER)]
set tap_nets [dict create]
foreach tap $taps {
  lassign $tap index name point tap_net
  dict set tap_nets $index [list $name $point $tap_net]
}
set branch_pins [dict create]
set index 0
foreach region $regions {
  foreach member [lindex $region 2] {
    lassign $member x y owner iterm
    dict lappend branch_pins $owner,[dict get $homes $owner,$index] [list $x $y $iterm]
  }
  incr index
}
set leaf_nets {}
set copies [dict create]
dict for {key registers} $branch_pins {
  lassign [split $key ,] owner index
  lassign [dict get $tap_nets $index] name point tap_net
  lassign $point tap_x tap_y
  lassign [centroid $registers] x y
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set reach [expr {$::env(NATIVE_GATE_REACH) * $units}]
  if {$distance > $reach} {
    set x [expr {$tap_x + round(($x - $tap_x) * $reach / $distance)}]
    set y [expr {$tap_y + round(($y - $tap_y) * $reach / $distance)}]
  }
  lassign [clear_of_macros [list $x $y]] x y
  if {$owner eq "free"} {
    set branch_net [add_cell $free_master clk_${name}_free [list $x $y] $tap_net]
  } else {
    set copy [odb::dbInst_create $block [$owner getMaster] [$owner getName]_$name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$owner findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $tap_net
    set branch_net [odb::dbNet_create $block [[[$owner findITerm GCLK] getNet] getName]_$name]
    $branch_net setSigType CLOCK
    [$copy findITerm GCLK] connect $branch_net
    lappend tree_cells $copy
    dict lappend copies [$owner getName] $name
  }
  foreach register $registers {
    move_pin [lindex $register 2] $branch_net
  }
  lappend leaf_nets $branch_net
}
dict for {gate names} $copies {
  puts "clock_tree: $gate copied into [llength $names] regions: [join $names { }]"
}

# The gates now drive nothing, since each of their registers has a copy.
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  if {[llength [$gate_net getITerms]] != 1} {
    error "clock_tree: [$gate getName] keeps loads after the copies"
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gate_net
}

# PROTECTION
global_connect
foreach inst $tree_cells {
  set_dont_touch [get_cells [list [$inst getName]]]
}
puts "clock_tree: [llength $tree_cells] cells in trunk, runs, taps and gate copies, [llength $leaf_nets] leaf nets"

# PCLK ROOT
# pclk keeps the builder's small tree, behind a clkbuf_8 at its pin as clk has, so that the pin
# drives one cell over a short wire and not the 500 um to the tree's own root.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_point [clear_of_macros [list [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}] [expr {[$core yMax] - 10 * $units}]]]
set pclk_sinks [$pclk_net getITerms]
foreach iterm $pclk_sinks {
  move_pin $iterm NULL
}
set pclk_tree_net [add_buffer clk_pclk_root $pclk_point $pclk_net]
foreach iterm $pclk_sinks {
  move_pin $iterm $pclk_tree_net
}
set_dont_touch [get_cells clk_pclk_root]

# LEAF TREES
set leaf_names [lmap net $leaf_nets {$net getName}]
lappend leaf_names [$pclk_tree_net getName]
clock_tree_synthesis -clk_nets $leaf_names -root_buf $::env(NATIVE_TREE_BUFFER) -buf_list $::env(NATIVE_LEAF_BUFFERS) \
  -sink_clustering_size $::env(NATIVE_LEAF_SINKS) -max_slew $::env(NATIVE_LEAF_SLEW) -max_skew $::env(NATIVE_LEAF_SKEW) \
  -distance_between_buffers $::env(NATIVE_LEAF_DISTANCE)

# BRANCH TRIM
source native/trim.tcl
trim_levels -placement
trim_balance -placement
