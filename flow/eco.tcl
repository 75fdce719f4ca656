# One round of repair on the routed database, with one corner loaded: design rules and setup
# at the slow corner, hold at each corner, and last the design rules again, because the hold
# passes' delay cells drive SRAM inputs and long nets. Cells that the repair adds or moves are
# legalized, their nets' wires are torn up, and the router reconnects them. The last pass also
# repairs the antennas of the nets rerouted by the round.
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(ECO_CORNER)
set pass $::env(ECO_PASS)
read_corner_libraries $corner
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The design-rule session works on placement estimates. With extracted parasitics the resizer
# sees the nets that it adds without wire (EST-0027) and does not rebuffer an extracted net,
# so flow run 26's session left long wires to SRAM inputs behind single buf_1 and buf_2 cells
# (slews up to 2.2 ns at the slow corner). The estimates follow every net that it changes, and
# the routed lengths stand within a few percent of them (runs/, the correlation records).
if { $::env(ECO_PASS) == "drv" } {
  estimate_parasitics -placement
} else {
  read_spef $::env(ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(ECO_REPORTS)
file mkdir $reports
set tag ${pass}_$corner
proc summary {when} {
  upvar tag tag reports reports
  set file [open $reports/eco_$tag.txt a]
  puts $file [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), slew %d, cap %d" $when \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $file
}
summary before

# Clock buffers that drive more loads than Liberty's fanout limit get a twin on the same
# input net, and each keeps the loads on its side. The tree builder holds its leaf clusters to
# the limit but not the level above them. Returns the nets whose loads changed.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set out [$inst findITerm X]
    set in [$inst findITerm A]
    if { $out == "NULL" || $in == "NULL" || [$out getNet] == "NULL" } {
      continue
    }
    set net [$out getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    if { $count <= $limit } {
      continue
    }
    # sort along the wider spread of the loads and cut into groups of at most the limit
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    lappend changed $net
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set cx [expr {int([tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]]) / [llength $members]}]])}]
      set cy [expr {int([tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]]) / [llength $members]}]])}]
      if { $group == 0 } {
        set driver $inst
      } else {
        set driver [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$group"]
        set twin [odb::dbNet_create $block "[$net getName]_split$group"]
        $twin setSigType CLOCK
        [$driver findITerm A] connect [$in getNet]
        [$driver findITerm X] connect $twin
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $twin
        }
        lappend changed $twin
      }
      $driver setLocation $cx $cy
      $driver setPlacementStatus PLACED
    }
    lappend changed [$in getNet]
    utl::info FLW 141 "[$inst getName]: $count loads shared by $groups buffers"
  }
  return $changed
}

# cell positions before the repair, to find what moved
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set split_nets {}
if { $pass == "setup" } {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}
if { $pass == "drv" } {
  set split_nets [split_clock_fanout 8]
  # the split edits the database behind the estimator (EST-0104 otherwise)
  estimate_parasitics -placement
  # test_mode is held by case analysis in every mode, and repair leaves a constant net alone:
  # its buffers are placed with the constant lifted
  unset_case_analysis [get_ports test_mode]
  # The specification's margin of 20%, which keeps the SRAM inputs inside their typical
  # limit. A delay cell has a buffer's function, so the repair could swap a hold pass's delay
  # cell for a buffer: they are held, and a slow edge behind one gets a buffer of its own.
  set delay_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]
  set_dont_touch $delay_cells
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  unset_dont_touch $delay_cells
  # the constant again, for the figures below: with test_mode free the functional paths are
  # also timed against the shift clocks
  set_case_analysis 0 [get_ports test_mode]
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# nets of every added, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] == [$inst getLocation]
       && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend touched $net
    }
  }
}
set touched [lsort -unique [concat $touched $split_nets]]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 140 "$pass at $corner: [llength $touched] nets to route again"
summary "after repair, estimated"

# route the torn nets again
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/eco_${tag}_drc.rpt -verbose 1 -droute_end_iter 64
# antennas of the rerouted nets, as the flow repairs them after its own detailed route
if { $pass == "drv" } {
  set round 0
  while { [check_antennas -report_file $reports/eco_${tag}_antenna_$round.rpt] > 0
          && $round < $::env(ECO_ANTENNA_ROUNDS) } {
    incr round
    repair_antennas -diode_only -allow_congestion
    detailed_route -output_drc $reports/eco_${tag}_antenna_${round}_drc.rpt -verbose 1 -droute_end_iter 64
  }
  utl::info FLW 142 "antenna rounds: $round"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
