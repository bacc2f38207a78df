source flow/read_design.tcl
read_db $::env(ECO_START)
set stage $::env(KIT_ECO_STAGE)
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
set reports $::env(KIT_ECO_DIR)/reports
file mkdir $reports

# EDITS
# The edit list names each banned instance and what takes its place, as eco/plan.py decided.
set changed [dict create]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no driven output"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no connected input"
}

proc eco_swap {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $cell]
  dict set ::changed $name 1
}

proc eco_split {name cell sibling loads} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $sibling]
  set location [$inst getLocation]
  $new setOrient [$inst getOrient]
  $new setLocation [lindex $location 0] [lindex $location 1]
  $new setPlacementStatus PLACED
  set old_net [[output_of $inst] getNet]
  set net [odb::dbNet_create $block ${sibling}_net]
  $net setSigType [$old_net getSigType]
  foreach iterm [$new getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [[input_of $inst] getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $loads {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $old_net} {
      error "$pin is not a load of $name"
    }
    # Capture registers are dont_touch, which also bars moving their clock pin.
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $kept
  }
  dict set ::changed $sibling 1
}

proc eco_repeat {net_name cell repeater location} {
  set block [ord::get_db_block]
  set old_net [$block findNet $net_name]
  set units [$block getDbUnitsPerMicron]
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $repeater]
  $new setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
  $new setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${repeater}_net]
  $net setSigType [$old_net getSigType]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $kept
  }
  foreach iterm [$new getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $old_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set ::changed $repeater 1
}

proc eco_pad {pin cell count name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin"
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set type [$net getSigType]
  set location [$inst getLocation]
  set master [[ord::get_db] findMaster $cell]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_${index}_net]
    $next setSigType $type
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $next
      }
    }
    set net $next
    dict set ::changed ${name}_$index 1
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc eco_move {pin net_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $pin or net $net_name"
  }
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc eco_remove {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set source [[input_of $inst] getNet]
  set output [output_of $inst]
  set net [$output getNet]
  $output disconnect
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $source
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

remove_fillers
global_route -start_incremental
source $::env(KIT_ECO_EDITS)

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so the legalizer moves only the cells the edits changed.
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
set taken 0
foreach name $eco_rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "kit eco: [dict size $changed] cells placed or resized, $taken routed nets taken up"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(KIT_ECO_DIR)/$stage.odb
write_def $::env(KIT_ECO_DIR)/$stage.def
