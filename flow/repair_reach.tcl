# The repair's own legalization reaches the placer's default 500 sites and 100 rows. A
# repeater that it puts on an east pad net beside the reserved corner can lie farther from any
# row (DPL-0036 on mem_addr[14]'s net at 1900, 2185 um), which stops the repair. The cells
# are then legalized with the reach that the stage's detailed placement uses, and the repair
# is run again for the nets that it had not reached.
if { [info commands ::repair_design_once] == "" } {
  rename ::repair_design ::repair_design_once
  proc ::repair_design {args} {
    for {set attempt 1} {1} {incr attempt} {
      if { ![catch { ::repair_design_once {*}$args } message] } {
        return
      }
      if { ![string match *DPL-0036* $message] || $attempt == 5 } {
        error $message
      }
      utl::warn FLW 156 "repair_design stopped at a repeater beyond the placer's default reach, legalized and run again"
      detailed_placement -max_displacement {1500 300}
    }
  }
}
