source flow/read_design.tcl
read_db $::env(SPARE_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(KIT_ECO_SETRC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set folder $::env(SPARE_DIR)
set reports $folder/reports
file mkdir $reports

# EDITS
# spare/islands.py chose the sites, the chain neighbours and the clock leaves. Every spare input is
# tied, each scan flop goes into a chain ahead of an existing flop and on that flop's leaf, and
# outputs stay open.
set spare_ties [dict create]
set spare_cells {}
set spare_nets {}

proc spare_remove_fill {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match *__fill_* [[$inst getMaster] getName]]} {
    error "$name is not a fill cell"
  }
  odb::dbInst_destroy $inst
}

proc spare_place {name cell x y orient} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $name
}

proc tie_net {island tie polarity} {
  set block [ord::get_db_block]
  set name ${island}_tie${tie}_$polarity
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    set source [$block findInst [dict get $::spare_ties $island $tie]]
    [$source findITerm [expr {$polarity eq "hi" ? "HI" : "LO"}]] connect $net
    lappend ::spare_nets $name
  }
  return $net
}

proc spare_tie_source {island inst tie} {
  dict set ::spare_ties $island $tie $inst
}

# Gates alternate between the two ties. The scan flop's data is held low and its reset inactive.
set spare_tied 0

proc spare_tie_inputs {island name} {
  set inst [[ord::get_db_block] findInst $name]
  set tie [expr {[incr ::spare_tied] % 2 + 1}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [[$iterm getMTerm] getName] {
      SCD - SCE - CLK {}
      RESET_B { $iterm connect [tie_net $island 2 hi] }
      D { $iterm connect [tie_net $island 2 lo] }
      default { $iterm connect [tie_net $island $tie lo] }
    }
  }
}

proc spare_link {name before} {
  set block [ord::get_db_block]
  set spare [$block findInst $name]
  set next [$block findInst $before]
  set scan [[$next findITerm SCD] getNet]
  set clock [[$next findITerm CLK] getNet]
  set enable [[$next findITerm SCE] getNet]
  set kept [$next isDoNotTouch]
  $next setDoNotTouch 0
  [$next findITerm SCD] disconnect
  set link [odb::dbNet_create $block ${name}_scan]
  [$spare findITerm Q] connect $link
  [$next findITerm SCD] connect $link
  $next setDoNotTouch $kept
  [$spare findITerm SCD] connect $scan
  [$spare findITerm SCE] connect $enable
  [$spare findITerm CLK] connect $clock
  lappend ::spare_nets [$scan getName] [$clock getName] [$enable getName] ${name}_scan
}

global_route -start_incremental
source $::env(SPARE_EDITS)
foreach name $spare_cells {
  [$block findInst $name] setDoNotTouch 1
}
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
set taken 0
foreach name [lsort -unique $spare_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "spare base: [llength $spare_cells] spare cells placed, [llength [lsort -unique $spare_nets]] nets changed, $taken routed nets taken up"
global_route -end_incremental -congestion_report_file $reports/1_spare_congestion.rpt
detailed_route -output_drc $reports/1_spare_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
global_connect
check_antennas -report_file $reports/1_spare_antennas.rpt

write_db $folder/3_final.odb
write_def $folder/3_final.def
write_verilog $folder/3_final.v
