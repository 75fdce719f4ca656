# The window is taken at the slow corner, with placement parasitics after the tree and with
# global-route parasitics after global routing, 0.2 ns inside the specification's skew limit of
# 0.6 ns, to leave room for the routed wires.
namespace eval skew {
  variable parasitics
  if { ![info exists parasitics] } {
    set parasitics -placement
  }
  variable window 0.40
  variable margin 0.05
  variable step 0.16
  variable inserted {}
  variable seen
}

# With global-route parasitics, the nets that the balancing adds are routed before each estimate.
proc skew::estimate {} {
  variable parasitics
  if { $parasitics == "-global_routing" } {
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics $parasitics
}

# net below a cell that carries a clock on its output
proc skew::clock_net {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" && $net != "NULL" && [llength [get_property $pin clocks]] > 0 } {
      return $net
    }
  }
  return ""
}

proc skew::is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc skew::is_buffer {cell} {
  return [get_property [get_lib_cells -of_objects $cell] is_buffer]
}

proc skew::driver {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# late rising arrival, which is the slow corner's with both corners loaded
proc skew::arrivals {clock skip} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if { [dict exists $skip [get_full_name $cell]] || [skew::is_macro $cell] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && ![string match -nocase *inf* $arrival] } {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

proc skew::spread {arrivals} {
  set times [dict values $arrivals]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [list $early $late [expr {$late - $early}]]
}

# earliest and latest register below a net, the register and macro counts, and the sum of
# the arrivals
proc skew::branch {net arrivals} {
  variable seen
  set key [get_full_name $net]
  if { [info exists seen($key)] } {
    return $seen($key)
  }
  set early 1e9
  set late -1e9
  set count 0
  set macros 0
  set sum 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if { [dict exists $arrivals $name] } {
      set arrival [dict get $arrivals $name]
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
      set sum [expr {$sum + $arrival}]
      incr count
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [skew::is_macro $cell] } {
      incr macros
      continue
    }
    set below [skew::clock_net $cell]
    if { $below == "" || [get_property $pin is_register_clock] } {
      continue
    }
    lassign [skew::branch $below $arrivals] low high registers macros_below sum_below
    if { $registers > 0 } {
      set early [expr {min($early, $low)}]
      set late [expr {max($late, $high)}]
    }
    incr count $registers
    incr macros $macros_below
    set sum [expr {$sum + $sum_below}]
  }
  set seen($key) [list $early $late $count $macros $sum]
  return $seen($key)
}

# Branches that are mostly below the floor and can be delayed whole without passing the
# ceiling, each as {load pins, delay needed, room}. Other branches are split further, so that
# no macro clock moves and registers already in the window keep their timing.
proc skew::early_branches {net arrivals floor ceiling} {
  variable margin
  variable step
  set found {}
  set early_pins {}
  set early_times {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if { [dict exists $arrivals $name] } {
      if { [dict get $arrivals $name] < $floor } {
        lappend early_pins $pin
        lappend early_times [dict get $arrivals $name]
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [skew::is_macro $cell] || [get_property $pin is_register_clock] } {
      continue
    }
    set below [skew::clock_net $cell]
    if { $below == "" } {
      continue
    }
    lassign [skew::branch $below $arrivals] low high count macros sum
    if { $count == 0 || $low >= $floor } {
      continue
    }
    set need [expr {$floor + $margin - $low}]
    if { $macros == 0 && $sum / $count < $floor && $high + max($need, $step) <= $ceiling } {
      lappend found [list [list $pin] $need [expr {$ceiling - $high}]]
    } else {
      lappend found {*}[skew::early_branches $below $arrivals $floor $ceiling]
    }
  }
  if { [llength $early_pins] > 0 } {
    set low [tcl::mathfunc::min {*}$early_times]
    set high [tcl::mathfunc::max {*}$early_times]
    lappend found [list $early_pins [expr {$floor + $margin - $low}] [expr {$ceiling - $high}]]
  }
  return $found
}

# One cell ahead of the pins. A net that the flow holds is released for the insertion, and
# held again with its new segment.
proc skew::insert {pins master} {
  variable inserted
  set index [llength $inserted]
  set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -load_pins $pins -buffer_cell $master -buffer_name skew_delay_${index}_ \
    -net_name skew_delay_net_${index}_
  set segment [get_nets -of_objects [lindex $pins 0]]
  if { $held } {
    $net setDoNotTouch 1
    [sta::sta_to_db_net $segment] setDoNotTouch 1
  }
  lappend inserted $master
  return [get_cells -of_objects [get_pins -of_objects $segment -filter "direction == output"]]
}

# The cell next to register clock pins, clock gates and muxes is a buffer, and the delay
# cells go ahead of it, because their slow output edge would break the clock slew limit.
# The nominal delays are at the slow corner with a buffer as load.
proc skew::delay {pins need room} {
  variable step
  if { [llength $pins] > 1 || ![skew::is_buffer [get_cells -of_objects [lindex $pins 0]]] } {
    if { $room < $step } {
      return ""
    }
    return [skew::insert $pins sg13g2_buf_4]
  }
  foreach {master nominal} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.28
                            sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_4 0.13 sg13g2_buf_2 0.09} {
    if { $nominal <= $need + 0.05 && $nominal + 0.01 <= $room } {
      return [skew::insert $pins $master]
    }
  }
  return ""
}

skew::estimate

# clock muxes and their shift sources
set clock_muxes {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_mux2*" *] {
  if { [skew::clock_net $cell] != "" } {
    lappend clock_muxes $cell
  }
}
set shift_groups {}
foreach mux $clock_muxes {
  set driver [skew::driver [get_pins -of_objects $mux -filter "lib_pin_name == A1"]]
  while { [skew::is_buffer [get_cells -of_objects $driver]] } {
    set driver [skew::driver [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  dict lappend shift_groups [get_full_name $driver] $mux
}

# bus clock divider
# The divider's own mux gives it a short tree ahead of group 0, on purpose, so in functional
# balancing the registers on the clock net of the register behind each generated clock are
# left alone. In shift mode they are group 0's registers like any other.
set dividers {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    if { [catch {get_cells -of_objects $source} cell] || [llength $cell] != 1 } {
      continue
    }
    while { [skew::is_buffer $cell] } {
      set cell [get_cells -of_objects [skew::driver [get_pins -of_objects $cell -filter "direction == input"]]]
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "is_register_clock == 1"] {
        dict set dividers [get_full_name [get_cells -of_objects $load]] 1
      }
    }
  }
}
utl::report "skew balance: [llength $clock_muxes] clock muxes, dividers left alone: [join [dict keys $dividers] {, }]"

# functional clocks
set roots [lmap mux $clock_muxes {skew::clock_net $mux}]
set before {}
foreach clock [all_clocks] {
  set arrivals [skew::arrivals $clock $dividers]
  if { [dict size $arrivals] == 0 } {
    continue
  }
  lassign [skew::spread $arrivals] early ceiling spread
  dict set before [get_name $clock] $spread
  set floor [expr {$ceiling - $skew::window}]
  for {set round 0} {$round < 12} {incr round} {
    array unset skew::seen
    set changed 0
    foreach root $roots {
      foreach branch [skew::early_branches $root $arrivals $floor $ceiling] {
        if { [skew::delay {*}$branch] != "" } {
          incr changed
        }
      }
    }
    if { $changed == 0 } {
      break
    }
    skew::estimate
    set arrivals [skew::arrivals $clock $dividers]
  }
}
detailed_placement
check_placement -verbose

# shift groups
# The flow's constraints time the functional clocks alone, so test mode is selected here and
# a clock is put on each shift source for the measurement. Each mux tree of a group is moved
# to the mean arrival of the group's largest tree, which also takes the shift hold misses off
# the paths between the trees. The delay goes on the mux input from the shift clock, so the
# functional clocks keep their latency.
# In test mode mem_clk_div loses its master clock, and the timer warns of it on every update.
suppress_message STA 1062
set_case_analysis 1 [get_ports test_mode]
set shift_clocks {}
dict for {source muxes} $shift_groups {
  set clock skew_shift_[dict size $shift_clocks]
  create_clock -name $clock -period 40.0 [get_pins $source]
  set_propagated_clock [get_clocks $clock]
  dict set shift_clocks $clock $muxes
}

dict for {clock muxes} $shift_clocks {
  set arrivals [skew::arrivals $clock {}]
  if { [dict size $arrivals] == 0 } {
    continue
  }
  dict set before $clock [lindex [skew::spread $arrivals] 2]
  set ahead {}
  foreach mux $muxes {
    dict set ahead $mux [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
  }
  for {set round 0} {$round < 12 && [llength $muxes] > 1} {incr round} {
    set arrivals [skew::arrivals $clock {}]
    lassign [skew::spread $arrivals] early late
    array unset skew::seen
    set trees {}
    foreach mux $muxes {
      set tree [skew::branch [skew::clock_net $mux] $arrivals]
      if { [lindex $tree 2] > 0 } {
        lappend trees [list $mux {*}$tree]
      }
    }
    lassign [lindex [lsort -integer -decreasing -index 3 $trees] 0] reference - - count - sum
    set target [expr {$sum / $count}]
    set changed 0
    foreach tree $trees {
      lassign $tree mux low high count - sum
      set need [expr {max($target - $sum / $count, $late - $skew::window + $skew::margin - $low)}]
      if { $mux == $reference || $need < 0.08 } {
        continue
      }
      set cell [skew::delay [list [dict get $ahead $mux]] $need [expr {$late - $high}]]
      if { $cell != "" } {
        dict set ahead $mux [get_pins -of_objects $cell -filter "direction == input"]
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
    skew::estimate
  }
}
detailed_placement
check_placement -verbose

skew::estimate
dict for {clock muxes} $shift_clocks {
  if { [dict exists $before $clock] } {
    utl::report [format "skew balance: shift group of %s spread %.3f -> %.3f ns" \
      [join [lsort [lmap mux $muxes {get_full_name $mux}]] {, }] [dict get $before $clock] \
      [lindex [skew::spread [skew::arrivals $clock {}]] 2]]
  }
}

# back to the flow's constraints
foreach clock [dict keys $shift_clocks] {
  delete_clock [get_clocks $clock]
}
set_case_analysis 0 [get_ports test_mode]
unsuppress_message STA 1062
skew::estimate
foreach clock [all_clocks] {
  if { [dict exists $before [get_name $clock]] } {
    utl::report [format "skew balance: %s spread %.3f -> %.3f ns" [get_name $clock] \
      [dict get $before [get_name $clock]] [lindex [skew::spread [skew::arrivals $clock $dividers]] 2]]
  }
}
set counts {}
foreach master $skew::inserted {
  dict incr counts $master
}
utl::report "skew balance: inserted [join $counts { }]"
