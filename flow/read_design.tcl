read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_FLOW_LEFS) {
  read_lef $lef
}

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs have a typical view only,
# which both corners read.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

source flow/keepouts.tcl
