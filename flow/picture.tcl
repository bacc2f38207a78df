read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Blockages/Placement true}
lappend options -display_option {Misc/Regions true}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
