# CONSTANT TREES
# Timing-driven placement may spread a tie cell's value over the die through a tree of buffers and
# inverters. Timing treats those nets as constants, so their slew goes unrepaired, while sign-off
# still measures it. Every tree net that feeds a real load gets a tie cell of the right value, and
# the tree itself is deleted, so that repair_tie_fanout can then give each load a tie of its own.
proc flatten_constant_trees {} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set tree {}
  set added 0
  set roots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    foreach {pin value} {HI 1 LO 0} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend roots [list $net $value]
      }
    }
  }

  foreach root $roots {
    set frontier [list $root]
    while {[llength $frontier]} {
      lassign [lindex $frontier 0] net value
      set frontier [lrange $frontier 1 end]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|bufbuf)_\d+$} $master]} {
          lappend tree $inst
          lappend frontier [list [[$inst findITerm X] getNet] $value]
        } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
          lappend tree $inst
          lappend frontier [list [[$inst findITerm Y] getNet] [expr {1 - $value}]]
        } else {
          incr loads
        }
      }
      set loads [expr {$loads + [llength [$net getBTerms]]}]

      # a tree net with loads of its own gets a new tie in place of its buffer
      if {$loads && $net ne [lindex $root 0]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
        set tie [odb::dbInst_create $block $tie_master "tie_constant_$added"]
        [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
        incr added
      }
    }
  }

  foreach inst [lsort -unique $tree] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  foreach root $roots {
    set net [lindex $root 0]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  global_connect
  puts "constant trees: [llength [lsort -unique $tree]] buffers and inverters removed, $added tie cells added"
}
