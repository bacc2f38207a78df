source flow/read_design.tcl
read_db $::env(FAST_FIX_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(FAST_FIX_DIR)/reports
file mkdir $reports

# DELAYED INPUT PINS
# One buffer, placed at the listed register pins, takes them off their net. A register is named as
# in the RTL, and synthesis appends its flop kind after a $.
set loads {}
set touched {}
foreach entry $::env(FAST_DELAYED_INPUT_PINS) {
  set split_at [string last / $entry]
  set register [string range $entry 0 [expr {$split_at - 1}]]
  set terminal [string range $entry [expr {$split_at + 1}] end]
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {$plain eq $register || [string first "$register\$" $plain] == 0} {
      set iterm [$inst findITerm $terminal]
      lappend loads {*}[get_pins "$name/$terminal"]
      lappend touched [$iterm getNet]
      set found 1
    }
  }
  if {!$found} {
    error "input_delay: no register $register"
  }
}
if {[llength [lsort -unique $touched]] != 1} {
  error "input_delay: the listed pins are on [llength [lsort -unique $touched]] nets, not one"
}

set x 0.0
set y 0.0
foreach pin $loads {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $loads]}]
  set y [expr {$y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $loads]}]
}
set buffer [insert_buffer -buffer_cell $::env(FAST_INPUT_DELAY_BUFFER) -load_pins $loads -location [list $x $y] \
  -buffer_name input_delay_0 -net_name input_delay_0_net]
foreach buffer_pin [[sta::sta_to_db_inst $buffer] getITerms] {
  set net [$buffer_pin getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched $net
  }
}
set buffer_name [get_full_name $buffer]
puts "input_delay: $buffer_name before [llength $loads] register pins"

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
global_route -end_incremental -congestion_report_file $reports/input_delay_congestion.rpt
detailed_route -output_drc $reports/input_delay_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
write_spef $::env(FAST_FIX_DIR)/input_delay_max.spef
extract_parasitics -ext_model_file $::env(RCX_RULES_MIN)
write_spef $::env(FAST_FIX_DIR)/input_delay_min.spef
read_spef -corner slow $::env(FAST_FIX_DIR)/input_delay_max.spef
read_spef -corner fast $::env(FAST_FIX_DIR)/input_delay_min.spef
report_checks -path_delay max -corner slow -through [get_pins $buffer_name/A] -digits 3 > $reports/input_delay_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins $buffer_name/A] -digits 3 > $reports/input_delay_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(FAST_FIX_DIR)/5_input.odb
