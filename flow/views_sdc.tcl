source [file join [file dirname [info script]] corner_libs.tcl]
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
read_corner_libraries slow
read_db $::env(FINAL_ODB)
read_spef $views/escalante_slow.spef

# The port budgets count from the built tree, so the mode's constraints are read after the
# parasitics. write_sdc then holds every budget as a number against a clock, or against a
# register clock pin where the constraints asked for the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set written $views/escalante_$mode.written
write_sdc -no_timestamp -digits 6 $written

set channel [open $written]
set text [read $channel]
close $channel
file delete $written
if { [regexp -line {^[ \t]*source[ \t]|at_mean_arrival|mean_clock_arrival|/opt/signoff} $text] } {
  utl::error FLW 120 "escalante_$mode.sdc still calls a script of the sign-off installation"
}

# set_units checks the reader's Liberty units against those the values were written in
if { ![regsub -line {^current_design .*$} $text "&\nset_units -time ns -capacitance pF -resistance kohm" text] } {
  utl::error FLW 121 "write_sdc gave escalante_$mode.sdc no current_design line"
}
set channel [open $views/escalante_$mode.sdc w]
puts -nonewline $channel $text
close $channel
