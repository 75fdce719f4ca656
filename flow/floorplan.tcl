source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]

# The L: no rows in the northeast corner, and a hard blockage over it.
lassign [corner_box] corner_x corner_y corner_x2 corner_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $corner_y || [$box xMax] <= $corner_x } {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr {($corner_x - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block $corner_x $corner_y $corner_x2 $corner_y2
utl::info FLW 120 [format "corner kept out: (%.2f, %.2f) to (%.2f, %.2f) um" \
  [microns $corner_x] [microns $corner_y] [microns $corner_x2] [microns $corner_y2]]

# Utilization of the L by the synthesised cells and the SRAMs, before scan, which is what
# sizes the core.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if { [string match RM_IHPSG13_* [$master getName]] } {
    set macro_area [expr {$macro_area + $size}]
  } elseif { [$master getType] == "CORE" } {
    set cell_area [expr {$cell_area + $size}]
  }
}
set core [$block getCoreArea]
set corner_area [expr {double($corner_x2 - $corner_x) * ($corner_y2 - $corner_y)}]
set l_area [expr {double([$core dx]) * [$core dy] - $corner_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set square [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
utl::info FLW 122 [format "L %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {$l_area / $square}] [expr {$cell_area / $square}] [expr {$macro_area / $square}] $utilization]
set summary [open $::env(REPORTS_DIR)/floorplan_area.json w]
puts $summary [format \
  {{"l_area_um2": %.0f, "cell_area_um2": %.0f, "macro_area_um2": %.0f, "utilization_pct": %.2f}} \
  [expr {$l_area / $square}] [expr {$cell_area / $square}] [expr {$macro_area / $square}] $utilization]
close $summary

# scan flops
scan::swap
