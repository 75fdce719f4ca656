# The SRAM and dose monitor LEFs carry no antenna values, so check_antennas passes nets that
# break the rule in the GDS. A diode goes beside each macro input and beside each gate that
# a macro drives, and the legalizer moves them out of the halos.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set targets {}
    if { [$iterm isInputSignal] } {
      lappend targets $iterm
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] } {
          lappend targets $sink
        }
      }
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
      [$diode findITerm A] connect $net
      set box [$target getBBox]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
utl::report "macro pin diodes: $diodes"

detailed_placement
check_placement -verbose
global_connect
