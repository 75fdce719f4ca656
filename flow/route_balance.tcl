# Branch balancing again with global-route parasitics, which put clk_core's registers 1.18 ns
# apart where the placement estimates gave 0.35 ns. Setup repair and antenna repair follow for
# the nets that it changed.
namespace eval skew {
  variable parasitics -global_routing
}
global_route -start_incremental
# the placer's grid must exist before insert_buffer legalizes a cell (a crash otherwise)
detailed_placement
source $::env(FLOW_DIR)/cts_balance.tcl

# SRAM clock pins
# The tree reaches the macros' clock pins about 2 ns ahead of the registers. The read paths
# gain that lead and the write paths (address, enables and data into the macro) lose it, so
# each macro's clock pins are moved to where its worst write path and its worst read path
# have the same slack, measured here with global-route parasitics after the branch balancing.
# A macro whose read side is the worse one keeps the tree's arrival. The hold passes on the
# routed database add the delay cells that the macro inputs then need.
proc macro_sides {macro} {
  set write ""
  set read ""
  foreach pin [get_pins [get_full_name $macro]/*] {
    if { [string match *CLK [get_property $pin lib_pin_name]] } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack == "" || [string match -nocase *inf* $slack] } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      if { $write == "" || $slack < $write } { set write $slack }
    } elseif { $read == "" || $slack < $read } {
      set read $slack
    }
  }
  return [list $write $read]
}

# Each cell of a macro's clock chain is put beside the macro's clock pins, past the halo and
# the interface strip on the channel side, before the estimate routes it. insert_buffer puts
# it between the leaf driver and the pins, and where the leaf buffer stands across a
# back-to-back pair that point is inside a macro, whose GCells have no capacity on any layer.
source $::env(FLOW_DIR)/geometry.tcl
proc macro_clock_site {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set reach [expr {[dbu $::env(MACRO_HALO)] + $::env(MACRO_STRIP_ROWS) * $row_height}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if { [$pin_box yMin] + [$pin_box yMax] < [$macro_box yMin] + [$macro_box yMax] } {
    set y [expr {[$macro_box yMin] - $reach - $row_height}]
  } else {
    set y [expr {[$macro_box yMax] + $reach}]
  }
  return [list $x $y]
}

proc move_to_site {cell site} {
  [sta::sta_to_db_inst $cell] setLocation {*}$site
}

skew::estimate
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  lassign [macro_sides $macro] write read
  if { $write == "" || $read == "" } {
    utl::warn FLW 150 "macro clock: [get_full_name $macro] has no timed write or read side"
    continue
  }
  set shift [expr {($read - $write) / 2.0}]
  set groups {}
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet [get_full_name $macro]/$name]
    if { $pin != "" && [get_property $pin arrival_max_rise] != "" } {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $groups {
    set start [get_property [lindex $pins 0] arrival_max_rise]
    set target [expr {$start + $shift}]
    if { $shift >= 0.1 } {
      set site [macro_clock_site [lindex $pins 0]]
      set cell [skew::insert $pins sg13g2_buf_4]
      move_to_site $cell $site
      set ahead [get_pins -of_objects $cell -filter "direction == input"]
      for {set round 0} {$round < 8} {incr round} {
        skew::estimate
        set need [expr {$target - [get_property [lindex $pins 0] arrival_max_rise]}]
        set cell [skew::delay [list $ahead] $need 10.0]
        if { $cell != "" } {
          move_to_site $cell $site
        }
        if { $need < 0.1 || $cell == "" } {
          break
        }
        set ahead [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    utl::report [format "macro clock: %s write %.3f ns read %.3f ns, from %.3f to %.3f ns, target %.3f ns" \
      [join [lmap pin $pins {get_full_name $pin}] ", "] $write $read $start \
      [get_property [lindex $pins 0] arrival_max_rise] $target]
  }
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# The block diodes again, for the block pins and gates that the balancing's and the repair's
# buffers put on nets of their own (block_diodes.tcl).
global_route -start_incremental
legalize_only [place_block_diodes]
global_connect
global_route -end_incremental
report_block_diodes $::env(REPORTS_DIR)/grt_block_diodes.txt
# Antenna repair comes last. Its reroute stops on an overflow, as every global route does.
# The nets that the flow holds (clock nets around the balancing's cells) are released for the
# diodes and held again: a diode on one of them stopped a clean-checkout run with ODB-0373.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    lappend held $net
    $net setDoNotTouch 0
  }
}
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
foreach net $held {
  $net setDoNotTouch 1
}
utl::report "antenna repair: [llength $held] held nets released for it and held again"
check_placement -verbose
global_connect
