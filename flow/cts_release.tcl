# The named clock buffers' output nets are held against buffer removal, and the tree builder
# stops (ODB-0372) on a held net that it has to buffer. Release them for the tree and hold
# them again afterwards in the repair hook.
set ::held_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {u_mem_clk_buffer$|u_shift_buffer_[0-9]$} [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend ::held_clock_nets [$net getName]
    }
  }
}
utl::report "released for the tree: $::held_clock_nets"

# The tree builder's latency balancing follows the forwarded clock into the mem_clk pad,
# which has no output pin, and crashes. The pad is off the net while the tree is built.
set pad_input [[[ord::get_db_block] findInst u_pad_north_mem_clk] findITerm c2p]
set ::forwarded_clock_net [[$pad_input getNet] getName]
$pad_input disconnect
