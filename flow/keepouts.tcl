# Legalization may push a few logic cells into the keep-out rings, whose soft blockages only the placer
# honours. This moves each one to the nearest edge of its ring, outside every ring and macro, for the
# legalizer to settle again. Buffers on long wires and clock buffers stay where they are.
proc clear_keepouts {{pass 1}} {
  set block [ord::get_db_block]
  set rings {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach macro $macros {
      if {[$box xMin] <= [$macro xMin] && [$box yMin] <= [$macro yMin] && [$box xMax] >= [$macro xMax] && [$box yMax] >= [$macro yMax]} {
        lappend rings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }

  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {__((clk)?(buf|inv|bufbuf|bufinv|dlybuf\w*|invlp)_|diode|tapvpwrvgnd|fill|decap)} [$master getName]]} continue
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach ring $rings {
      lassign $ring x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set best ""
      # Each pass lands a little further out, since the legalizer pushed the last ones back.
      set margin [expr {($pass - 1) * 20 * $site_width}]
      set left [expr {[$core xMin] + (($x0 - $width - $margin - [$core xMin]) / $site_width) * $site_width}]
      set right [expr {[$core xMin] + (($x1 + $margin - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
      set below [expr {[$core yMin] + (($y0 - $height - $margin - [$core yMin]) / $row_height) * $row_height}]
      set above [expr {[$core yMin] + (($y1 + $margin - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
      foreach {x y} [list $left [$box yMin] $right [$box yMin] [$box xMin] $below [$box xMin] $above] {
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        set clear 1
        foreach other [concat $rings [lmap m $macros { list [$m xMin] [$m yMin] [$m xMax] [$m yMax] }]] {
          lassign $other ox0 oy0 ox1 oy1
          if {$x + $width > $ox0 && $x < $ox1 && $y + $height > $oy0 && $y < $oy1} {
            set clear 0
            break
          }
        }
        if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $y]
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  puts "clear_keepouts: pass $pass moved $moved cells out of the rings"
  if {$moved} {
    detailed_placement
    if {$pass < 6} {
      clear_keepouts [expr {$pass + 1}]
    }
  }
}
