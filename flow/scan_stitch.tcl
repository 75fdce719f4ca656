source $::env(FLOW_DIR)/scan.tcl

# Chain k = 2g + c of group g runs from u_scan_in_buffer_k (mem_dq[k]) to the scan input of
# u_scan_out_mux_k (mem_dq[8 + k]), where the tie that holds it in the RTL is taken off.
set block [ord::get_db_block]
set scan_in {}
set scan_out {}
foreach group {0 1 2 3} {
  set ins {}
  set outs {}
  foreach chain {0 1} {
    set index [expr {2 * $group + $chain}]
    set buffer [$block findInst u_scan_in_buffer_$index]
    set mux [$block findInst u_scan_out_mux_$index]
    if { $buffer == "NULL" || $mux == "NULL" } {
      utl::error FLW 113 "scan ends of chain $index are missing from the netlist"
    }
    lappend ins [[$buffer findITerm X] getNet]
    set tail [$mux findITerm A1]
    set tie_net [$tail getNet]
    $tail disconnect
    if { $tie_net != "NULL" } {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if { [string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1 } {
          odb::dbInst_destroy $tie
        }
      }
      if { [llength [$tie_net getITerms]] == 0 } {
        odb::dbNet_destroy $tie_net
      }
    }
    lappend outs $tail
  }
  lappend scan_in $ins
  lappend scan_out $outs
}

# Chains are ordered by location. The flow skips this global placement when every port is
# placed, as the pad ring's bond pads make them, so it is run here in that case.
set placed 0
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    incr cells
    if { [$inst isPlaced] } {
      incr placed
    }
  }
}
if { $placed < $cells / 2 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

scan::stitch $scan_in $scan_out
