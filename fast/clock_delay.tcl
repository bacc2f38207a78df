source flow/read_design.tcl
read_db $::env(FLOW_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(FAST_FIX_DIR)/reports
file mkdir $reports

# DELAYED MACRO CLOCKS
# Each listed macro clock pin gets a short chain of clock buffers in front of it, placed at the pin.
set touched {}
set index 0
foreach pin $::env(FAST_DELAYED_CLOCK_PINS) {
  lassign [split $pin /] instance terminal
  set iterm [[$block findInst $instance] findITerm $terminal]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend touched [$iterm getNet]
  for {set stage 0} {$stage < $::env(FAST_DELAY_STAGES)} {incr stage} {
    set buffer [insert_buffer -buffer_cell $::env(FAST_DELAY_BUFFER) -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name clk_delay_$index -net_name clk_delay_${index}_net]
    foreach buffer_pin [[sta::sta_to_db_inst $buffer] getITerms] {
      set net [$buffer_pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $net setSigType CLOCK
        lappend touched $net
      }
    }
    incr index
  }
}
puts "clock_delay: $index buffers before [llength $::env(FAST_DELAYED_CLOCK_PINS)] macro clock pins"

# LEGALIZATION AND ROUTING
remove_fillers
detailed_placement
clear_keepouts
global_route -start_incremental
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/clock_delay_congestion.rpt
detailed_route -output_drc $reports/clock_delay_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
write_spef $::env(FAST_FIX_DIR)/clock_delay_max.spef
read_spef -corner slow $::env(FAST_FIX_DIR)/clock_delay_max.spef
report_clock_latency > $reports/clock_delay_latency.rpt
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(FAST_FIX_DIR)/5_route.odb
