# Clock tree leaves, shared by the tree step (cts_repair.tcl) and the repair round (eco.tcl).
# A clock tree's buffers and the delay cells that balance it pass the clock unchanged: the
# root of a clock net is the first net above it whose driver is neither.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { return $iterm }
  }
  return "NULL"
}
proc passes_clock {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![passes_clock [$driver getInst]]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} { return $net }
    set net [$input getNet]
  }
  return $net
}
# the leaf net of the same tree whose driver is nearest the register, with fewer loads than
# the fanout limit, no buffer among its loads, and its driver within reach; NULL if none
proc nearest_leaf {iterm limit reach} {
  set net [$iterm getNet]
  set root [tree_root $net]
  lassign [[$iterm getInst] getLocation] x y
  set best "NULL"
  set best_distance $reach
  foreach candidate [[ord::get_db_block] getNets] {
    if {$candidate == $net || [$candidate getSigType] != "CLOCK"} { continue }
    set driver [net_driver $candidate]
    if {$driver == "NULL" || ![passes_clock [$driver getInst]]} { continue }
    set loads [lmap i [$candidate getITerms] {expr {[$i getIoType] == "INPUT" ? $i : [continue]}}]
    if {[llength $loads] >= $limit} { continue }
    if {[llength [lmap i $loads {expr {[passes_clock [$i getInst]] ? $i : [continue]}}]]} { continue }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance >= $best_distance} { continue }
    if {[tree_root $candidate] != $root} { continue }
    set best $candidate
    set best_distance $distance
  }
  return $best
}
# Register clock pins that hang on a net above the tree's leaves, a net that also drives
# clock buffers with loads of their own, move to the nearest leaf of the same tree. The tree
# builder's dummy loads (clkload cells, buffers whose output drives nothing) on a leaf net do
# not make it a trunk. Such a net is a trunk: its length
# follows the buffer distance of the tree, not a leaf cluster's diameter, and its slew follows
# the buffers it feeds. On flow runs 26 to 34, u_cpu.u_repeat.inject_used on clknet_5_15_0
# missed the clock-pin slew limit at the typical corner (189 to 209 ps against 150) until the
# repair round moved it, and moving it there tore up the routed trunk net, whose reroute made
# the 16 registers below it 0.117 ns later (clk_core's skew 0.609 ns on flow run 34). Before
# global routing the move tears up nothing. Returns the number of pins moved.
proc move_trunk_registers {reach_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "CLOCK"} { continue }
    set buffers 0
    foreach load [$net getITerms] {
      if {[$load getIoType] != "INPUT" || ![passes_clock [$load getInst]]} { continue }
      set output [[$load getInst] findITerm X]
      if {$output != "NULL" && [$output getNet] != "NULL"} { incr buffers }
    }
    if {$buffers == 0} { continue }
    set leaf [nearest_leaf $iterm 8 [expr {$reach_um * $dbu}]]
    if {$leaf == "NULL"} {
      utl::warn FLW 152 "[$inst getName]: clock pin on the trunk net [$net getName], no leaf within $reach_um um"
      continue
    }
    $iterm disconnect
    $iterm connect $leaf
    incr moved
    utl::info FLW 151 "[$inst getName]: clock pin moved from the trunk net [$net getName] ($buffers buffers) to the leaf [$leaf getName]"
  }
  return $moved
}
