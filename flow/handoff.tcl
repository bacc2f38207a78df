# One corner a session, because with several corners loaded a timing model takes delays from the
# wrong one. The extraction rules of each corner come from the environment, so that the ECO's views
# read the scaled ones. A session of mode func or shift writes that mode's constraints with every value resolved.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)
array set cell_libs [list slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)]
array set rules [list slow $::env(RCX_RULES_MAX) typical $::env(RCX_RULES_NOM) fast $::env(RCX_RULES_MIN)]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_FLOW_LEFS) {
  read_lef $lef
}
read_liberty $cell_libs($corner)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1

# CONSTRAINTS
if {$mode ne "model"} {
  set sdc constraints/bormio_cmp_$mode.sdc
  # A speed grade names its own functional constraints.
  if {$mode eq "func" && [info exists ::env(HANDOFF_SDC_FUNC)]} {
    set sdc $::env(HANDOFF_SDC_FUNC)
  }
  read_sdc $sdc
  write_sdc $folder/bormio_cmp_$mode.sdc
  exit
}

# The model is written without the port drivers of the block's own constraints, because the
# integrator's cells drive the ports.
read_sdc $folder/bormio_cmp_model.sdc
set_propagated_clock [all_clocks]

# PARASITICS AND TIMING MODEL
extract_parasitics -ext_model_file $rules($corner)
write_spef $folder/bormio_cmp_$corner.spef
read_spef $folder/bormio_cmp_$corner.spef
write_timing_model -library_name bormio_cmp_$corner $folder/bormio_cmp_$corner.lib

# ABSTRACT AND PINS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/bormio_cmp.lef
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set edge [expr {$x < 5.0 ? "west" : "north"}]
        # west pins north to south, then north pins west to east
        set key [expr {$edge eq "west" ? 10000.0 - $y : 10000.0 + $x}]
        lappend rows [list $key [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [$bterm getIoType] $edge [[$box getTechLayer] getName] $x $y]]
      }
    }
  }
  set pins [open $folder/bormio_cmp_pins.csv w]
  puts $pins "pin,direction,edge,layer,x_um,y_um"
  foreach row [lsort -real -index 0 $rows] {
    puts $pins [lindex $row 1]
  }
  close $pins
}
