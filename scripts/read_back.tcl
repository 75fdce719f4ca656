set views $::env(READ_BACK_VIEWS)
set mode $::env(READ_BACK_MODE)
set corner $::env(READ_BACK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $::env(READ_BACK_CELLS)
set monitor_dir [file normalize [file join [file dirname [info script]] .. rtl views dose_monitor]]

set netlist $views/escalante.v
set spef $views/escalante_$corner.spef
set sdc $views/escalante_$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "read-back: $file is missing or empty"
  }
}

# The hand-off constraints must read without the sign-off installation.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
if { [regexp -line {^[ \t]*source[ \t]|at_mean_arrival|mean_clock_arrival|/opt/signoff} $sdc_text found] } {
  error "read-back: $sdc is not standalone ($found)"
}

# liberty of one corner
# The SRAM views exist only at -55 C for the fast corner.
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}
} $corner] cells pads srams monitor
read_liberty $cell_dir/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_liberty $monitor_dir/dose_monitor_$monitor.lib

# netlist, parasitics, constraints
read_verilog $netlist
link_design escalante
read_spef $spef
read_sdc $sdc

# checks as signed off
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics that missed the netlist
report_parasitic_annotation

# worst and total negative slack of each check
# Register and latch checks count as setup and hold, the rest under their own names.
proc check_figures {side} {
  set names {setup setup "latch setup" setup hold hold "latch hold" hold}
  set figures [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set role [$end check_role]
    set check [string map {" " _} $role]
    if { [dict exists $names $role] } {
      set check [dict get $names $role]
    }
    set slack [sta::time_sta_ui [$end slack]]
    if { ![dict exists $figures $check] } {
      dict set figures $check [list $slack 0.0 0]
    }
    lassign [dict get $figures $check] worst total count
    if { $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr {$total + $slack}]
      incr count
    }
    dict set figures $check [list $worst $total $count]
  }
  return $figures
}

set figures [dict merge [check_figures max] [check_figures min]]
foreach check {setup hold} {
  if { ![dict exists $figures $check] } {
    error "read-back: no $check check in $mode at $corner"
  }
}
dict for {check values} $figures {
  lassign $values worst total count
  puts [format "READ_BACK %s %s %s wns %.4f tns %.3f violating %d" $mode $corner $check $worst $total $count]
}

# scan enable
# In shift mode every scan enable pin that scan_en reaches, on the scan flops and the clock
# gates, must be timed from it at both edges of its window. The other modes hold it constant.
set enable_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
  if { [get_property $pin direction] == "input" && [regexp {/SCE$} [get_full_name $pin]] } {
    lappend enable_pins [get_full_name $pin]
  }
}
foreach side {max min} {
  set timed [dict create]
  set worst ""
  foreach end [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [$end pin]] 1
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  set missed 0
  foreach pin $enable_pins {
    if { ![dict exists $timed $pin] } {
      incr missed
    }
  }
  puts [format "READ_BACK %s %s scan_en %s timed %d of %d enable pins worst %s" $mode $corner \
    [dict get {max setup min hold} $side] [expr {[llength $enable_pins] - $missed}] [llength $enable_pins] \
    [expr {$worst == "" ? "none" : [format %.4f $worst]}]]
  if { $mode == "shift" && ([llength $enable_pins] == 0 || $missed > 0) } {
    error "read-back: scan_en reaches [llength $enable_pins] scan enable pins, $missed of them untimed ($side) in shift at $corner"
  }
}

# arrival of each generated clock's rising edge at its source, from the clock pad
# The tester and the memory see the forwarded clock at the mem_clk pad, later than the ideal
# edges that the budgets count from.
proc rise_arrival {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set arrival [sta::time_sta_ui [[$paths next] arrival]]
      if { $found == "" || ($side == "min" && $arrival < $found) || ($side == "max" && $arrival > $found) } {
        set found $arrival
      }
    }
    $paths finish
  }
  return $found
}

foreach clock [all_clocks] {
  if { ![$clock is_generated] } {
    continue
  }
  foreach pin [$clock sources] {
    set early [rise_arrival $pin min]
    set late [rise_arrival $pin max]
    if { $early == "" || $late == "" } {
      error "read-back: no arrival of [get_name $clock] at [get_full_name $pin]"
    }
    puts [format "READ_BACK %s %s clock %s at %s early %.3f late %.3f" $mode $corner [get_name $clock] \
      [get_full_name $pin] $early $late]
  }
}
