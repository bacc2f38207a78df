# Rows under the macros and their halo are cut before the taps go in, so that no rail or cell lands on a macro.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_ROW_HALO)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    set remaining {}
    foreach span $spans {
      lassign $span left right
      if {$x0 > $left} {
        lappend remaining [list $left [expr {min($right, $x0)}]]
      }
      if {$x1 < $right} {
        lappend remaining [list [expr {max($left, $x1)}] $right]
      }
    }
    set spans $remaining
  }
  if {$spans eq [list [list [$box xMin] [$box xMax]]]} continue

  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [lindex [$row getOrigin] 0]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  foreach span $spans {
    lassign $span left right
    set first [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
    set count [expr {($right - $first) / $site_width}]
    if {$count > 0} {
      odb::dbRow_create $block "ROW_CUT_$row_index" $site $first $y $orient HORIZONTAL $count $site_width
      incr row_index
    }
  }
}
