source $::env(FLOW_DIR)/geometry.tcl

# The grid keeps off the dose monitor's outline, so the straps over its supply pins stop a
# few um above them. Each pin is joined to its strap by a TopMetal1 piece of its own width.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "dose_monitor" } {
    set monitor $inst
  }
}
foreach name {VDD VSS} {
  set pin [[$monitor findITerm $name] getBBox]
  set net [$block findNet $name]
  set strap ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [$shape getTechLayer] != $layer } {
        continue
      }
      if { [$shape xMin] == [$pin xMin] && [$shape xMax] == [$pin xMax] && [$shape yMin] >= [$pin yMax]
           && ($strap == "" || [$shape yMin] < [$strap yMin]) } {
        set strap $shape
      }
    }
  }
  if { $strap == "" } {
    utl::error FLW 140 "no $name strap above the dose monitor's pin"
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] $layer [$pin xMin] [expr {[$pin yMax] - [dbu 1.0]}] \
    [$pin xMax] [expr {[$strap yMin] + [dbu 1.0]}] STRIPE
  utl::info FLW 141 "$name pin of the dose monitor joined to its strap at [microns [$strap yMin]] um"
}
