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

# parasitics: given, extracted from the wires, or estimated from placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { [info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) != "" } {
  read_spef $::env(SKEW_SPEF)
  set parasitics "spef"
} elseif { [llength [lsearch -all -not [lmap net [[ord::get_db_block] getNets] {expr {[$net getWire] != "NULL"}}] 0]] > 0 } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# rising clock arrival at every flip-flop, late and early
foreach clock $::env(SKEW_CLOCKS) {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    puts "SKEW $mode $corner $clock missing"
    continue
  }
  set late {}
  set early {}
  set macros {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || [string match -nocase *inf* $arrival] } {
      incr unclocked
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
  puts [format "SKEW %s %s %s registers %d macros %d unclocked %d first %.3f last %.3f spread %.3f with_macros %.3f parasitics %s" \
    $mode $corner $clock [llength $late] [llength $macros] $unclocked [lindex $late 0] [lindex $late end] $spread \
    [expr {[lindex $with_macros end] - [lindex $with_macros 0]}] $parasitics]
}
