set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Each flip-flop takes its scan twin, which has the same name with a leading s (dfrtp to sdfrtp, edfxtp to sedfxtp).
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  regsub {__} [[$inst getMaster] getName] {__s} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: $twin_name not found for $name"
  }
  set scan_inst [odb::dbInst_create $block $twin scan_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
}
puts "scan_replace: [llength $flops] flip-flops swapped"
