# Corner kept for the dose monitor: {x1 y1 x2 y2} in database units, at the core's northeast,
# CORNER_FRACTION of its width and height, with its lower and left edges on the row and site grid.
proc corner_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set fraction $::env(CORNER_FRACTION)
  set x1 [expr {[$core xMax] - round($fraction * [$core dx])}]
  set y1 [expr {[$core yMax] - round($fraction * [$core dy])}]
  set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  return [list $x1 $y1 [$core xMax] [$core yMax]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
