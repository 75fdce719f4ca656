# One round of repair on the routed database, with one corner loaded in each session: setup by
# sizing and hold at the slow corner; hold at the fast corner with the functional and with the
# shift constraints; the design rules on placement estimates, because the hold passes' delay
# cells drive SRAM inputs and long nets; the pin limits on extracted parasitics; setup by sizing
# once more, for what the design-rule session's buffers cost; and hold at the fast corner last,
# for what the reroutes took back. Each session adds the block diodes that its buffers leave
# missing. Cells that a session adds or moves are legalized with every other cell locked,
# their nets' wires are torn up, and the router reconnects them; the antennas of the rerouted
# nets are repaired from the design-rule session on.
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
# The diode session times nothing that it repairs, so it reads no extraction either.
if { $::env(ECO_PASS) == "drv" || $::env(ECO_PASS) == "diodes" } {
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
# reports carry the session's place in the round, since a pass may run twice
set tag $::env(ECO_STEP)_${pass}_$corner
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

# slew and capacitance misses of the last timing update, by kind and pin, with their limits
proc violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set found {}
  set kind ""
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[regexp {^max slew} $line]} { set kind slew }
    if {[regexp {^max capacitance} $line]} { set kind cap }
    if {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      dict set found $kind $pin $limit
    }
  }
  close $f
  return $found
}
proc larger_sizes {cell} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} { return {} }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet ${base}_*] {
    set other [get_property $lib_cell name]
    if {[regexp "^${base}_(\[0-9\]+)\$" $other -> n] && $n > $size} { lappend sizes [list $n $other] }
  }
  return [lmap s [lsort -integer -index 0 $sizes] {lindex $s 1}]
}
proc eco_name {prefix object} {
  return [string map {/ _ . _ [ _ ] _ $ _ \\ _} ${prefix}_[get_full_name $object]]
}
# The SRAMs' pins lie on one long edge, the lower one in R0 and the upper one in MX: a buffer
# for a pin goes in the rows 2 um outside that edge. Flow runs to 37 put it below the macro
# in either orientation, 64 um of wire around the macro from an MX macro's pin.
proc beside_pin_row {db_pin} {
  set box [[$db_pin getInst] getBBox]
  set pin [$db_pin getBBox]
  if {[$pin yMax] - [$box yMin] > [$box yMax] - [$pin yMin]} {
    return [expr {[$box yMax] + 2000}]
  }
  return [expr {[$box yMin] - 2000}]
}
proc buffer_beside {net driver_pin cell} {
  set db_pin [sta::sta_to_db_pin $driver_pin]
  set inst [$db_pin getInst]
  set box [$db_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set y [beside_pin_row $db_pin]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name [eco_name eco_output $net]
  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
  insert_buffer -load_pins $loads -buffer_cell $cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_buf -net_name ${name}_net
  # insert_buffer appends a number to the names it is given: the loads' new net is the one
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $loads 0]]]]
}
source [file join [file dirname [info script]] clock_leaf.tcl]
source [file join [file dirname [info script]] repair_reach.tcl]
# a buffer in the rows beside an SRAM's input pin, driving that pin alone
proc buffer_at_macro_input {load_pin cell} {
  set db_pin [sta::sta_to_db_pin $load_pin]
  set box [$db_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [beside_pin_row $db_pin]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name [eco_name eco_input $load_pin]
  insert_buffer -load_pins [list [get_full_name $load_pin]] -buffer_cell $cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_buf -net_name ${name}_net
  return [sta::sta_to_db_net [get_nets -of_objects $load_pin]]
}

# The pin-limit session repairs only what sign-off judges: the slew and capacitance misses
# against Liberty's limits on extracted parasitics, with the constraints' tighter design-wide
# limits lifted, and the clock pins over the clock target. Placement estimates read some
# routed nets far shorter than they are (flow run 26b: a 373 um connection to an SRAM input
# routed over about 1,000 um, estimated slew 0.30 ns, extracted 0.99 ns), and there the wire,
# not the driver, makes the slew. So an SRAM input over its slew limit gets a buffer beside its
# pin, and its driver is left as it is. A macro output over its
# capacitance limit gets a buffer beside it, and any other driver over its capacitance limit
# the next size or two. The sizing sessions that this replaces resized every driver over the
# constraints' limits: on flow run 37 that was 291 drivers and 1,592 torn nets, whose reroute
# cost 0.30 ns of setup, so the guard took them back and 45 SRAM inputs stayed over their
# limit. Returns the nets it added or whose loads changed.
proc repair_pin_limits {file clock_target} {
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  set found [violators $file]
  set added {}
  set nets [dict create]
  foreach kind {slew cap} {
    if {![dict exists $found $kind]} { continue }
    dict for {p limit} [dict get $found $kind] {
      set pin [get_pins -quiet $p]
      if {$pin == "" || [string match u_pad_*/pad $p]} { continue }
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] == "CLOCK"} { continue }
      dict lappend nets [$db_net getName] [list $kind $pin $limit]
    }
  }
  dict for {name misses} $nets {
    set net [get_nets -quiet $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 153 "$name: [llength $driver] drivers, not repaired"
      continue
    }
    set macro_inputs {}
    set cap_miss 0
    foreach miss $misses {
      lassign $miss kind pin limit
      set db_pin [sta::sta_to_db_pin $pin]
      if {$kind == "slew" && [$db_pin getIoType] == "INPUT" && [[[$db_pin getInst] getMaster] isBlock]} {
        lappend macro_inputs [list $pin $limit]
      }
      if {$kind == "cap"} { set cap_miss 1 }
    }
    foreach input $macro_inputs {
      lassign $input pin limit
      set slew [get_property $pin slew_max]
      lappend added [buffer_at_macro_input $pin sg13g2_buf_4]
      utl::info FLW 154 "[get_full_name $pin]: slew [format %.3f $slew] ns (limit $limit), a buffer beside the macro"
    }
    if {!$cap_miss} { continue }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $ref]} {
      lappend added [buffer_beside $net $driver sg13g2_buf_4]
      utl::info FLW 154 "$name: over its capacitance limit on $ref [get_full_name $driver], a buffer beside it"
      continue
    }
    set final $ref
    foreach size [lrange [larger_sizes $cell] 0 1] {
      replace_cell $cell $size
      set final $size
    }
    utl::info FLW 154 "$name: over its capacitance limit, $ref -> $final"
  }
  # register clock pins over the clock target: the register moves to the nearest leaf of its
  # own tree that has room under the fanout limit, or, where there is none within reach, gets
  # a buffer of its own beside it. A buffer of its own adds its delay to the register's clock:
  # on flow run 32's detailed route it made u_cpu.u_hold.below_tail[12] the latest register of
  # clk_core, 0.28 ns later than before (own skew check, slow corner).
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_target} { continue }
    set net [get_nets -of_objects $pin]
    set leaf [nearest_leaf [sta::sta_to_db_pin $pin] 8 [expr {150 * $dbu}]]
    if {$leaf != "NULL"} {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf
      lappend added $leaf [sta::sta_to_db_net $net]
      utl::info FLW 145 "[get_full_name $pin]: clock slew [format %.3f $slew] ns, moved from [get_full_name $net] to the leaf [$leaf getName]"
      continue
    }
    lassign [$inst getLocation] x y
    set name [eco_name eco_clock $pin]
    insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_buf -net_name ${name}_net
    set new [sta::sta_to_db_net [get_nets -of_objects $pin]]
    $new setSigType CLOCK
    lappend added $new [sta::sta_to_db_net $net]
    utl::info FLW 145 "[get_full_name $pin]: clock slew [format %.3f $slew] ns, a buffer of its own"
  }
  return $added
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
# Setup is repaired by sizing alone. The extracted parasitics stay valid for a resized cell,
# where the resizer sees a new buffer's net without wire, and only the resized cells' nets are
# torn up. Pin swaps are left out too, since they move a net to another pin of an unchanged
# cell. The scan flop's larger size has the same pins and function, and a register that
# drives a long net is often the first stage of a worst path (flow run 37: u_cpu.held_row[28],
# a sdfrbpq_1 on 90 fF, 0.71 ns).
if { $pass == "setup" } {
  unset_dont_use sg13g2_sdfrbpq_2
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -verbose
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
} elseif { $pass == "pins" } {
  set split_nets [repair_pin_limits $reports/eco_${tag}_violators.rpt $::env(ECO_CLOCK_SLEW)]
  utl::info FLW 146 "pin limits: [llength $split_nets] nets added or split"
} elseif { $pass != "diodes" } {
  # the setup sessions repair hold at their corner too
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
# A buffer that the session put in front of a block pin or a gate that a block drives leaves
# that pin on a net without its diode: the missing diodes are added and, as new cells,
# legalized and routed with the session's own (block_diodes.tcl).
# The diode session repairs nothing else: it gives each cell input pin that
# ECO_DIODE_PINS lists a diode beside it, as the block diodes are placed (scripts/
# antenna_pins.py writes the list from the GDS antenna check).
source [file join [file dirname [info script]] block_diodes.tcl]
if { $pass == "diodes" } {
  place_block_diodes [block_diode_listed $::env(ECO_DIODE_PINS)]
} else {
  place_block_diodes
}
# Only the cells that a session adds, resizes or moves are legalized, and every other cell
# stays where it is, so that a session tears up only the nets that it changes. With the clock
# tree's cells alone locked, the legalizer pushed neighbours aside: on flow run 37's database
# the design-rule session tore up 537 nets and lost 0.104 ns of setup in the reroute, and the
# first hold session 775 nets and 0.019 ns; with every unchanged cell locked, 130 nets and
# 0.006 ns, and 158 nets and none. A tree cell that moves tears up two clock nets (one leaf
# buffer moved by 12 um made its eight registers 0.065 ns later on flow run 32).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] != "PLACED" || ![dict exists $before [$inst getName]]} { continue }
  # a cell that the session resized or moved (the clock fanout split moves the buffers it
  # shares out) is legalized
  if {[dict get $before [$inst getName]] != [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 148 "[llength $locked] cells held in place"
detailed_placement -max_displacement {1500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
# A session that changed no cell leaves the routing as it is: the router's first passes take
# about four minutes even with nothing to route (flow run 40's second functional hold session).
global_route -end_incremental
if { [llength $touched] > 0 } {
  detailed_route -output_drc $reports/eco_${tag}_drc.rpt -verbose 1 -droute_end_iter 64
}
# antennas of the rerouted nets, as the flow repairs them after its own detailed route: from
# the design-rule session on, which checks every net, since each later session reroutes nets
# and the last ones are hold sessions. The sessions before it only report them
# (ECO_ANTENNA_ROUNDS = 0). Flow run 29, which repaired them there too, went from -1.544 to
# -3.707 ns of setup over those three sessions (a reroute took one register's net from 100 to
# 275 fF); flow run 28, which did not, went from -0.963 to -0.775 ns. The cause was not
# isolated, and the design-rule session's check covers every net.
set round 0
while { [check_antennas -report_file $reports/eco_${tag}_antenna_$round.rpt] > 0
        && $round < $::env(ECO_ANTENNA_ROUNDS) } {
  incr round
  repair_antennas -diode_only
  detailed_route -output_drc $reports/eco_${tag}_antenna_${round}_drc.rpt -verbose 1 -droute_end_iter 64
}
utl::info FLW 142 "antenna rounds: $round"
report_block_diodes $reports/eco_${tag}_block_diodes.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
