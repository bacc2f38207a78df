set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set snake_bin [ord::microns_to_dbu $::env(SCAN_SNAKE_BIN)]

# Follows a clock net back through buffers, inverters and clock gates to its port, and counts inversions.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $master]} {
      set inverted [expr {!$inverted}]
    }
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set domains {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
  set clock_pin [expr {[$inst findITerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
  set root [clock_root [pin_net $inst $clock_pin]]
  if {$root eq {}} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign $root port inverted
  set falling [expr {$inverted ^ ($clock_pin eq "CLK_N")}]
  set domain "$port [expr {$falling ? "fall" : "rise"}]"
  dict lappend domains $domain $inst
  dict set domain_of $inst $domain
}
dict for {domain members} $domains {
  puts "scan_stitch: $domain [llength $members] flops"
}

# A synchronizer's first stage, or a register loaded from a constant, must not end a chain: its output would
# then reach a port as well as the next stage.
proc avoid_at_end {inst} {
  upvar #0 domain_of domain_of
  set net [pin_net $inst D]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {__conb} [[$driver getMaster] getName]]} {
      return 1
    }
    if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
      return 1
    }
  }
  return 0
}

# ORDER BY LOCATION
# Each domain is walked in rows of the snake bin from north to south, alternately west to east and back.
# The pclk registers come first, so chain 0 starts with them and its scan input is timed on pclk.
proc snake {insts bin} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {-($y / $bin)}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set order {}
foreach domain [lsort [dict keys $domains]] {
  if {[lindex $domain 0] eq "pclk"} {
    set order [concat $order [snake [dict get $domains $domain] $snake_bin]]
  }
}
foreach domain [lsort [dict keys $domains]] {
  if {[lindex $domain 0] ne "pclk"} {
    set order [concat $order [snake [dict get $domains $domain] $snake_bin]]
  }
}

# CHAINS OF EQUAL LENGTH
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  if {[avoid_at_end [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {![avoid_at_end $candidate]} {
        set members [lreplace $members $index $index [lindex $members end]]
        set members [lreplace $members end end $candidate]
        break
      }
    }
  }
  lappend chains $members
  incr start $length
}

# FLOPS AT THE SCAN PINS
# A build that sets SCAN_PORT_ENDS starts and ends each chain at the free flop of its domain nearest
# to its scan_in and scan_out pins, so that the port paths are short in the functional mode. The flop
# leaves its own chain, whose last flop is checked again.
proc pin_center {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_flop {chains domain place taken at_end} {
  upvar #0 domain_of domain_of
  lassign $place px py
  set best ""
  set best_distance 0
  foreach members $chains {
    foreach inst $members {
      if {[dict get $domain_of $inst] ne $domain || [dict exists $taken $inst]} continue
      if {$at_end && [avoid_at_end $inst]} continue
      lassign [center $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

proc move_flop {chains inst chain position} {
  set chains [lmap members $chains { lsearch -all -inline -not -exact $members $inst }]
  set members [lindex $chains $chain]
  set members [expr {$position eq "end" ? [linsert $members end $inst] : [linsert $members 0 $inst]}]
  return [lreplace $chains $chain $chain $members]
}

if {[info exists ::env(SCAN_PORT_ENDS)] && $::env(SCAN_PORT_ENDS)} {
  set taken [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set first [nearest_flop $chains [dict get $domain_of [lindex $members 0]] \
               [pin_center $block "scan_in\[$chain\]"] $taken 0]
    dict set taken $first 1
    set chains [move_flop $chains $first $chain start]
    set members [lindex $chains $chain]
    set last [nearest_flop $chains [dict get $domain_of [lindex $members end]] \
              [pin_center $block "scan_out\[$chain\]"] $taken 1]
    dict set taken $last 1
    set chains [move_flop $chains $last $chain end]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    if {[dict exists $taken [lindex $members end]] || ![avoid_at_end [lindex $members end]]} continue
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {![avoid_at_end $candidate] && ![dict exists $taken $candidate]} {
        set members [lreplace $members $index $index [lindex $members end]]
        set members [lreplace $members end end $candidate]
        break
      }
    }
    set chains [lreplace $chains $chain $chain $members]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    puts "scan_stitch: chain $chain [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# STITCHING
proc output_net {inst name} {
  set block [$inst getBlock]
  set net [pin_net $inst Q]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Q] connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The scan outputs are tied low in the RTL. Each port moves to its chain, and buffers left driving nothing go.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  set trace $old_net
  set inverted 0
  while {1} {
    set driver [net_driver $trace]
    if {$driver eq ""} {
      error "scan_stitch: $name has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__conb} $master]} break
    if {![regexp {__(clk)?(buf|inv)_} $master -> clock kind]} {
      error "scan_stitch: $name is driven by $master, not by a tie"
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set trace [[[$driver getInst] findITerm A] getNet]
  }
  if {[[$driver getMTerm] getName] ne [expr {$inverted ? "HI" : "LO"}]} {
    error "scan_stitch: $name is not tied low"
  }
  $bterm disconnect
  $bterm connect $net
  while {![has_loads $old_net]} {
    set driver [net_driver $old_net]
    if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
    set next [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old_net
    set old_net $next
  }
}

# The fixed read-data registers are kept from repair, and are opened here only for their scan pins.
set kept [lmap inst $order { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept {
  $inst setDoNotTouch 0
}

set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]
set lockups 0
set chain 0
foreach members $chains {
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous ""
  set position 0
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    if {$previous ne "" && [lindex [dict get $domain_of $previous] 0] eq "pclk" \
        && [lindex [dict get $domain_of $inst] 0] ne "pclk"} {
      # Where the chain passes from pclk to clk registers, a latch open while pclk is low holds the bit
      # for half a cycle, so that clock skew between the trees can't let it race through.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [pin_net $previous CLK]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [center $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    $scan_input connect $previous_net
    set previous_net [output_net $inst "scan_chain_${chain}_$position"]
    set previous $inst
    incr position
  }
  drive_port $block "scan_out\[$chain\]" $previous_net
  incr chain
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
global_connect

set lengths [lmap members $chains { llength $members }]
puts "scan_stitch: $chain_count chains of [join $lengths {, }] flops, $lockups lockup latches"
