source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]
lassign [lmap value [corner_box] {microns $value}] corner_x corner_y

# macros found by master and by the unit that owns them, in name order
proc macros_of {master patterns} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend names [$inst getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc expect {names count what} {
  if { [llength $names] != $count } {
    utl::error FLW 130 "expected $count $what macros, found [llength $names]: $names"
  }
}

# {width height} of a macro's upright outline in um
proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# place_macro checks a turned macro against the core as if it were upright, so odb is used.
proc place {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {[dbu $x] / $grid * $grid}] [expr {[dbu $y] / $grid * $grid}]
  $inst setPlacementStatus FIRM
  utl::info FLW 131 [format "%s (%s) at (%.2f, %.2f) %s" $name [[$inst getMaster] getName] $x $y $orient]
}

set icache_data [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist {*fetch* *icache*}]
set dcache_data [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist {*data_cache* *dcache*}]
set icache_tag [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist *]
set dcache_tag [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist *]
set hold_data [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist *]
set dose_monitor [macros_of dose_monitor *]
expect $icache_data 4 "instruction cache data"
expect $dcache_data 4 "data cache data"
expect $icache_tag 1 "instruction cache tag"
expect $dcache_tag 1 "data cache tag"
expect $hold_data 1 "hold buffer"
expect $dose_monitor 1 "dose monitor"

lassign [size_of [lindex $icache_data 0]] long short
set channel 130.0
set halo $::env(MACRO_HALO)

# Instruction cache data: two columns of two at the west edge, turned so that the pins of
# both columns face the channel between them. Word n is in macro n, words 0 and 1 west.
# The supply vias of a turned macro close most of Metal5 above it, so the channel's wires
# leave it at its south end or through a 40 um gap between the two macros of each column,
# which holds no rows.
set column_gap 40.0
set column_x [list $left [expr {$left + $short + $channel}]]
set column_orient {R90 R270}
foreach index {0 1 2 3} name $icache_data {
  set column [expr {$index / 2}]
  set y [expr {$top - ($index % 2 + 1) * $long - ($index % 2) * $column_gap}]
  place $name [lindex $column_x $column] $y [lindex $column_orient $column]
}

# Data cache data: two rows of two along the south edge, flush east, facing the channel
# between them. Way w word n is macro 2w+n, way 0 in the lower row.
set row_x [expr {$right - 2 * $long - $halo}]
set row_y [list $bottom [expr {$bottom + $short + $channel}]]
set row_orient {MX R0}
foreach index {0 1 2 3} name $dcache_data {
  set row [expr {$index / 2}]
  set x [expr {$row_x + ($index % 2) * ($long + $halo)}]
  place $name $x [lindex $row_y $row] [lindex $row_orient $row]
}

# Data cache tags above the data rows, pins facing north toward the load/store stages.
set tag_width [lindex [size_of [lindex $dcache_tag 0]] 0]
set tag_y [expr {[lindex $row_y 1] + $short + 2 * $halo}]
place [lindex $dcache_tag 0] [expr {$row_x + ($long + $halo - $tag_width / 2)}] $tag_y MX

# Hold buffer at the east edge, a halo below the corner, turned with its pins facing west.
lassign [size_of [lindex $hold_data 0]] hold_length hold_depth
place [lindex $hold_data 0] [expr {$right - $hold_depth}] \
  [expr {$corner_y - $halo - $hold_length}] R270

# Instruction cache tags on the north edge beside the data columns, pins facing south.
place [lindex $icache_tag 0] [expr {[lindex $column_x 1] + $short + 2 * $halo}] \
  [expr {$top - [lindex [size_of [lindex $icache_tag 0]] 1]}] R0

# The dose monitor sits at the northwest of the corner. Its supply pins then reach the north
# ring straight up, and por_n, at its southwest, leaves the corner within 10 um.
set monitor [[[ord::get_db_block] findInst [lindex $dose_monitor 0]] getMaster]
set monitor_y [expr {$top - [microns [$monitor getHeight]]}]
place [lindex $dose_monitor 0] $corner_x $monitor_y R0

# No signal routes through the corner, except por_n in a 20 um gap below the monitor's
# southwest edge. The monitor's own obstructions cover the rest of its outline. The keep-out
# starts 1 um above the corner's edge, clear of the rail of the row below.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [corner_box] x1 y1 x2 y2
set monitor_x2 [expr {$x1 + [$monitor getWidth]}]
set monitor_y1 [dbu $monitor_y]
set gap [dbu 20.0]
set y1 [expr {$y1 + [dbu 1.0]}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer]
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 [expr {$monitor_y1 - $gap}]
  odb::dbObstruction_create $block $layer [expr {$x1 + $gap}] [expr {$monitor_y1 - $gap}] $x2 $monitor_y1
  odb::dbObstruction_create $block $layer $monitor_x2 $monitor_y1 $x2 $y2
}
