set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(CORRELATION_ODB)
set guide_odb $::env(CORRELATION_GUIDES)
set spef $::env(CORRELATION_SPEF)
set work $::env(CORRELATION_WORK)
foreach path [list $odb $guide_odb $spef] {
  if { $path != "" && (![file isfile $path] || [file size $path] == 0) } {
    puts stderr "CORRELATION missing $path"
    exit 2
  }
}
file mkdir $work

# slow corner, functional constraints
source $root/flow/corner_libs.tcl
read_corner_libraries slow
read_db $odb
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The estimate puts the signal or clock wire capacitance per metre on every Steiner edge, so
# the estimated wire capacitance over that figure is the Steiner length the repair saw.
estimate_parasitics -placement
set scene [sta::cmd_scene]
set signal_per_metre [est::wire_signal_capacitance $scene]
set clock_per_metre [est::wire_clk_capacitance $scene]
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

proc location {pin} {
  set xy [sta::pin_location $pin]
  if { [llength $xy] != 2 } {
    return {}
  }
  return [lmap value $xy {expr {$value * 1e6}}]
}

proc pin_master {pin} {
  if { [$pin is_top_level_port] } {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

set block [ord::get_db_block]
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$db_net getName]
  set clock [dict exists $clock_nets $name]
  set per_metre [expr {$clock ? $clock_per_metre : $signal_per_metre}]
  set record [dict create net $name clock $clock special [$db_net isSpecial] \
    estimate [expr {[$net wire_capacitance $scene max] / $per_metre * 1e6}]]

  # driver, loads and their places
  set drivers [sta::net_driver_pins $net]
  set loads [sta::net_load_pins $net]
  set unlocated {}
  set xs {}
  set ys {}
  foreach pin [concat $drivers $loads] {
    set xy [location $pin]
    if { $xy == {} } {
      lappend unlocated [get_full_name $pin]
      continue
    }
    lappend xs [lindex $xy 0]
    lappend ys [lindex $xy 1]
  }
  dict set record drivers [llength $drivers]
  dict set record loads [llength $loads]
  dict set record unlocated [join $unlocated " "]
  if { [llength $xs] } {
    dict set record box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  if { [llength $drivers] } {
    set driver [lindex $drivers 0]
    dict set record driver [get_full_name $driver]
    dict set record driver_pin $driver
    dict set record driver_master [pin_master $driver]
    set origin [location $driver]
    dict set record driver_xy $origin
    if { $origin != {} } {
      set farthest -1
      foreach pin $loads {
        set xy [location $pin]
        if { $xy == {} } {
          continue
        }
        set distance [expr {abs([lindex $xy 0] - [lindex $origin 0]) + abs([lindex $xy 1] - [lindex $origin 1])}]
        if { $distance > $farthest } {
          set farthest $distance
          dict set record far_load [get_full_name $pin]
          dict set record far_xy $xy
          dict set record far_distance $distance
        }
      }
    }
  }
  dict set nets $name $record
}
puts "CORRELATION nets [dict size $nets]"

# global route length from the guides
# A guide box is one gcell wide across its direction, so its length less its width is the
# centre-to-centre length of its segment, and single-gcell boxes (vias, pin access) count zero.
if { $guide_odb == "" || [file normalize $guide_odb] == [file normalize $odb] } {
  set guide_block $block
} else {
  set guide_db [odb::dbDatabase_create]
  odb::read_db $guide_db $guide_odb
  set guide_block [[$guide_db getChip] getBlock]
}
set guided 0
foreach name [dict keys $nets] {
  set guide_net [$guide_block findNet $name]
  if { $guide_net == "NULL" } {
    dict set nets $name guide_state absent
    continue
  }
  set guides [$guide_net getGuides]
  if { [llength $guides] == 0 } {
    dict set nets $name guide_state none
    continue
  }
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {abs([$box dx] - [$box dy])}]
  }
  dict set nets $name guide [$guide_block dbuToMicrons $length]
  incr guided
}
puts "CORRELATION guided $guided"

# detailed route length, from the router's own per-net report
set routed 0
foreach db_net [$block getNets] {
  if { [$db_net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  set lengths $work/routed_lengths.txt
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $lengths
  set file [open $lengths]
  gets $file
  while { [gets $file line] >= 0 } {
    if { [regexp {^\S+\s+(\S+)\s+(\S+)\s+\S+\s+(\S+)} $line -> name length vias] && [dict exists $nets $name] } {
      dict set nets $name routed $length
      dict set nets $name vias $vias
    }
  }
  close $file
}
puts "CORRELATION routed $routed"

# extracted capacitance, its limit and slack
if { $spef != "" } {
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    set term [$block findBTerm $name]
    if { $term == "NULL" } {
      set pin [sta::find_pin $name]
      set term [expr {$pin == "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    }
    if { $term != "NULL" && [$term getNet] != "NULL" } {
      dict set unannotated [[$term getNet] getName] 1
    }
  }
  puts "CORRELATION unannotated [dict size $unannotated]"
  foreach name [dict keys $nets] {
    set net [sta::find_net $name]
    dict set nets $name capacitance [expr {[$net capacitance $scene max] * 1e15}]
    dict set nets $name in_spef [expr {![dict exists $unannotated $name]}]
    if { ![dict exists $nets $name driver_pin] } {
      continue
    }
    set driver [dict get $nets $name driver_pin]
    dict set nets $name constant [sta::pin_sim_logic_value $driver]
    dict set nets $name slack [get_property $driver slack_max]
    with_output_to_variable check "report_check_types -max_capacitance -digits 5 -net {[get_full_name $net]}"
    if { [regexp {\-{5,}\n\s*\S+\s+([-0-9.eE]+)} $check -> limit] } {
      dict set nets $name limit [expr {[sta::capacitance_ui_sta $limit] * 1e15}]
    }
  }
}

# macro outlines
set file [open $work/macros.tsv w]
puts $file [join {instance master orientation x_min y_min x_max y_max} "\t"]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] \
    [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]] "\t"]
}
close $file

# one line per net
set columns {net clock special drivers loads driver driver_master driver_xy box far_load far_xy far_distance
             unlocated estimate guide_state guide routed vias capacitance in_spef constant limit slack}
set file [open $work/nets.tsv w]
puts $file [join $columns "\t"]
dict for {name record} $nets {
  set fields {}
  foreach column $columns {
    set value [expr {[dict exists $record $column] ? [dict get $record $column] : ""}]
    if { [string is double -strict $value] && ![string is integer -strict $value] } {
      set value [format %.4f $value]
    } elseif { $column in {driver_xy far_xy box} } {
      set value [join [lmap coordinate $value {format %.2f $coordinate}] " "]
    }
    lappend fields $value
  }
  puts $file [join $fields "\t"]
}
close $file
puts "CORRELATION written [dict size $nets]"
