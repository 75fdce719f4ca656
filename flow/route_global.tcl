# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# layer adjustments
# The flow applies FASTROUTE_TCL in the floorplan step only, so the adjustments are set here.
# With the floorplan's 0.05 on every layer the detailed router's first pass left 36,000 shorts
# on Metal2, which carries the cells' pin access. Global routing keeps room there instead.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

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
