set rtl_list [lindex $argv 0]
set sdc_file [lindex $argv 1]
set out_dir [lindex $argv 2]
set top bormio_cmp

set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
# A build on the updated kit estimates its wires with the kit's scaled layer values.
if {[info exists ::env(SYNTH_WIRE_RC)] && $::env(SYNTH_WIRE_RC) ne ""} {
  flow_source $::env(SYNTH_WIRE_RC)
}

# Probe and low-power cells are for other purposes, and scan flops are put in after the floorplan.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
# A build on the updated kit names its banned cells here.
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# REGISTERS
# Registers pair by name and polarity with the RTL, so the sign-off RTL check and eqcheck can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set rtl_files {}
set list_channel [open $rtl_list r]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend rtl_files $line
}
close $list_channel
# A revision of the design names its defines here.
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top $top {*}$rtl_files
link_design $top

# The instantiated clock gates stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

# OUTPUTS
write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
