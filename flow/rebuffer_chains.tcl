# Setup repair can string a chain of rebuffer cells in front of a side load, one more on
# every pass, and then fail on that load: on the restructured RTL a chain of 21 buf_1 cells
# after the tree cost the hold-buffer check register 2.7 ns.
proc rebuffer_chain_cells {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] } {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }

  # walk each chain from its first cell
  set names {}
  dict for {first second} $next {
    if { [dict exists $fed $first] } {
      continue
    }
    set chain [list $first]
    set cell $first
    while { [dict exists $next $cell] } {
      set cell [dict get $next $cell]
      lappend chain $cell
    }
    if { [llength $chain] >= $min_length } {
      lappend names {*}$chain
    }
  }
  return $names
}

# Chains of three or more are taken out, and a pass that only sizes and swaps pins follows
# on the paths that they leave short.
proc remove_rebuffer_chains {margin} {
  set names [rebuffer_chain_cells 3]
  utl::info FLW 170 "rebuffer chains: [llength $names] cells removed"
  if { [llength $names] == 0 } {
    return
  }
  remove_buffers {*}$names
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning
}
