source $::env(FLOW_DIR)/geometry.tcl

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The corner is closed to the grid on the top metals, except for one pair of TopMetal1
# straps that lands on the dose monitor's own supply pins and carries them up to the ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
lassign [corner_box] corner_x corner_y corner_x2 corner_y2
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "dose_monitor" } {
    set monitor $inst
  }
}
set vdd_pin [[$monitor findITerm VDD] getBBox]
set vss_pin [[$monitor findITerm VSS] getBBox]
set pins_x1 [expr {min([$vdd_pin xMin], [$vss_pin xMin])}]
set pins_x2 [expr {max([$vdd_pin xMax], [$vss_pin xMax])}]
set clearance [dbu 3.0]
odb::dbObstruction_create $block [$tech findLayer TopMetal2] $corner_x $corner_y $corner_x2 $corner_y2
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
  $corner_x $corner_y [expr {$pins_x1 - $clearance}] $corner_y2
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
  [expr {$pins_x2 + $clearance}] $corner_y $corner_x2 $corner_y2
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
  [expr {$pins_x1 - $clearance}] $corner_y [expr {$pins_x2 + $clearance}] [[$monitor getBBox] yMin]

# core: ring, Metal1 rails, TopMetal1 and TopMetal2 straps
# The TopMetal1 straps are offset so that the dose monitor's pin column falls midway
# between two of them. Each monitor pin then gets a strap of its own width, centred on it.
set pitch 75.6
set column_centre [microns [expr {($pins_x1 + $pins_x2) / 2 - [$core xMin]}]]
set strap_offset [expr {fmod($column_centre - $pitch / 4, $pitch / 2)}]
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $pitch -offset 13.6 -extend_to_core_ring
foreach net {VDD VSS} pin [list $vdd_pin $vss_pin] {
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width [microns [$pin dx]] \
    -offset [microns [expr {([$pin xMin] + [$pin xMax]) / 2 - [$core xMin]}]] \
    -pitch [microns [$core dx]] -number_of_straps 1 -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs in their own orientation: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -orient {R0 MX MY R180} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
