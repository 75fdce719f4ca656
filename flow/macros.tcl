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

lassign [size_of [lindex $icache_data 0]] data_width data_height
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Every macro is upright, so Metal5 crosses it east to west between the grid's straps, and
# each stands flush with a core edge. Macros are paired pin edge to pin edge across a channel
# that opens toward the pipeline, and back to back with a gap that holds no rows. A tower is
# listed from its top down as {name orientation gap_below}.
proc stack {x top entries} {
  set y $top
  foreach entry $entries {
    lassign $entry name orient gap
    set height [lindex [size_of $name] 1]
    set y [expr {$y - $height}]
    place $name $x $y $orient
    set y [expr {$y - $gap}]
  }
}

# Instruction cache at the west edge below the north edge: its tag and word 0 share the top
# channel, words 1 and 2 the second, and word 3 faces the open core to the south. The
# channels open east toward the fetch and decode stages.
lassign $icache_data word0 word1 word2 word3
stack $left $top [list \
  [list [lindex $icache_tag 0] R0 $channel] \
  [list $word0 MX $halo] \
  [list $word1 R0 $channel] \
  [list $word2 MX $halo] \
  [list $word3 R0 0]]

# Data cache at the east edge below the corner: way 0 and way 1 a channel each, then the
# tags and the hold buffer. The channels open west toward the load and store stages. The
# two wide macros stand lowest, below the instruction cache stack, so that the core between
# the stacks keeps the data macros' width.
set hold_width [lindex [size_of [lindex $hold_data 0]] 0]
lassign $dcache_data way0_word0 way0_word1 way1_word0 way1_word1
stack [expr {$right - $data_width}] [expr {$corner_y - $halo}] [list \
  [list $way0_word0 R0 $channel] \
  [list $way0_word1 MX $halo] \
  [list $way1_word0 R0 $channel] \
  [list $way1_word1 MX $halo]]
set way1_bottom [microns [[[[ord::get_db_block] findInst $way1_word1] getBBox] yMin]]
stack [expr {$right - $hold_width}] [expr {$way1_bottom - $halo}] [list \
  [list [lindex $dcache_tag 0] R0 $channel] \
  [list [lindex $hold_data 0] MX 0]]

# The channels are closed to the global placer, which would otherwise fill them with logic
# that the macros' interface cells must later push out. place_interface.tcl moves those cells
# in after global placement and opens the channels again.
foreach name [concat $icache_data $icache_tag $dcache_data $dcache_tag $hold_data] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set width [dbu [expr {$channel / 2}]]
  if { [[[ord::get_db_block] findInst $name] getOrient] == "MX" } {
    set y1 [$box yMax]
  } else {
    set y1 [expr {[$box yMin] - $width}]
  }
  odb::dbBlockage_create [ord::get_db_block] [$box xMin] $y1 [$box xMax] [expr {$y1 + $width}]
}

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
