# Each read-data register is fixed over its macro pin, in the rows of its capture strip, and kept as it is:
# the macro drives read data after the falling edge, so the net into the register must stay short.
set block [ord::get_db_block]
set core_y [[$block getCoreArea] yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set fixed 0
foreach region [$block getRegions] {
  set strip [lindex [$region getBoundaries] 0]
  set row_count [expr {([$strip yMax] - [$strip yMin]) / $row_height}]
  set row_ends [lrepeat $row_count [$strip xMin]]

  # The taps are in already, and the registers go between them.
  set taken [lrepeat $row_count {}]
  foreach inst [$block getInsts] {
    if {![regexp {__tapvpwrvgnd} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$strip xMin] || [$box xMin] >= [$strip xMax]} continue
    if {[$box yMin] < [$strip yMin] || [$box yMin] >= [$strip yMax]} continue
    set row [expr {([$box yMin] - [$strip yMin]) / $row_height}]
    lset taken $row [concat [lindex $taken $row] [list [list [$box xMin] [$box xMax]]]]
  }

  set wanted {}
  foreach inst [$region getRegionInsts] {
    set data [[$inst findITerm D] getNet]
    foreach pin [$data getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        set pin_box [$pin getBBox]
        lappend wanted [list [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}] $inst]
      }
    }
  }

  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry target inst
    # Each register drives its read data a long way to the logic band, so it starts at twice the least drive.
    if {[regsub {_1$} [[$inst getMaster] getName] {_2} stronger]} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set row 0} {$row < $row_count} {incr row} {
      set x [expr {max([lindex $row_ends $row], $target)}]
      set x [expr {$site_x + (($x - $site_x + $site_width - 1) / $site_width) * $site_width}]
      foreach span [lsort -integer -index 0 [lindex $taken $row]] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
          set x $right
        }
      }
      if {$x + $width > [$strip xMax]} continue
      if {$best eq "" || abs($x - $target) < abs([lindex $best 1] - $target)} {
        set best [list $row $x]
      }
    }
    if {$best eq ""} {
      error "capture_place: no room for [$inst getName] in [$region getName]"
    }
    lassign $best row x
    set y [expr {[$strip yMin] + $row * $row_height}]
    $inst setOrient [expr {(($y - $core_y) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lset row_ends $row [expr {$x + $width}]
    $region removeInst $inst
    incr fixed
  }
}
puts "capture_place: $fixed read-data registers fixed"
