set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(SKEW_CORNER)
set mode $::env(SKEW_MODE)
array set suffix {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}
}
lassign $suffix($corner) cell_corner pad_corner sram_corner monitor_corner

read_db $::env(SKEW_ODB)
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $libraries/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach macro [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    expr {[string match RM_IHPSG13_* $name] ? $name : [continue]}
  }]] {
  read_liberty $libraries/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_liberty rtl/views/dose_monitor/dose_monitor_$monitor_corner.lib
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics: extracted, or estimated from placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $::env(SKEW_SPEF) != "" } {
  read_spef $::env(SKEW_SPEF)
  set parasitics "spef"
} elseif { [info exists ::env(SKEW_GLOBAL_ROUTE)] && [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# rising clock arrival at every flip-flop, late and early
# dividers are left out, because the registers that make a clock belong to that clock's
# tree, and the flow clocks the bus clock divider early on purpose. the search goes back
# from each clock's source through gates and through the d inputs of registers.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set dividers {}
foreach source [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {
  set pending [list $source]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach pin $pending {
      if { [catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1 } {
        continue
      }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      if { [dict exists $registers [get_full_name $cell]] } {
        set inputs [lmap input $inputs {expr {[string match */D [get_full_name $input]] ? $input : [continue]}}]
      }
      foreach input $inputs {
        set net [get_nets -quiet -of_objects $input]
        if { $net == "" } {
          continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if { [catch {get_full_name [get_cells -of_objects $driver]} name] } {
            continue
          }
          if { [dict exists $registers $name] } {
            dict set dividers $name 1
          }
          lappend next $driver
        }
      }
    }
    set pending $next
  }
}

foreach clock $::env(SKEW_CLOCKS) {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    puts "SKEW $mode $corner $clock missing"
    continue
  }
  set late {}
  set early {}
  set macros {}
  set unclocked 0
  set left_out 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || [string match -nocase *inf* $arrival] } {
      incr unclocked
      continue
    }
    if { [dict exists $dividers [get_full_name [get_cells -of_objects $pin]]] } {
      incr left_out
      continue
    }
    if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend macros $arrival
      continue
    }
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
  }
  if { [llength $late] == 0 } {
    puts "SKEW $mode $corner $clock empty"
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set spread [expr {max([lindex $late end] - [lindex $late 0], [lindex $early end] - [lindex $early 0])}]
  set with_macros [lsort -real [concat $late $macros]]
  puts [format "SKEW %s %s %s registers %d macros %d dividers %d unclocked %d first %.3f last %.3f spread %.3f with_macros %.3f parasitics %s" \
    $mode $corner $clock [llength $late] [llength $macros] $left_out $unclocked [lindex $late 0] [lindex $late end] $spread \
    [expr {[lindex $with_macros end] - [lindex $with_macros 0]}] $parasitics]
}
