# pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows inside the seal ring and bond pads
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

set block [ord::get_db_block]

# Signal pads are found through the port on their pad pin. Supply pads have no port, so each
# kind is dealt out to the sides by the side in its instance name, else in name order.
proc signal_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 101 "no port $port for the pad ring"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" } {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 102 "port $port reaches no pad"
}

set supply_pads [dict create]
foreach kind {Vdd Vss IOVdd IOVss} {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "sg13g2_IOPad$kind" } {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort -dictionary $names]
}

proc side_pads {side entries} {
  upvar supply_pads supply_pads
  set names {}
  foreach entry $entries {
    if { [string match "supply:*" $entry] } {
      set kind [string range $entry 7 end]
      set list [dict get $supply_pads $kind]
      if { ![llength $list] } {
        utl::error FLW 103 "too few sg13g2_IOPad$kind pads for the pin table"
      }
      set index [lsearch -glob $list "*_${side}_*"]
      if { $index < 0 } {
        set index 0
      }
      lappend names [lindex $list $index]
      dict set supply_pads $kind [lreplace $list $index $index]
    } else {
      lappend names [signal_pad $entry]
    }
  }
  return $names
}

proc bus_bits {name from to} {
  set bits {}
  set step [expr {$to >= $from ? 1 : -1}]
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pin table. South and north run west to east, west and east run south to north. Core
# supplies sit mid-side, and the two northern pairs stay west of the corner keep-out.
set south [concat [bus_bits mem_dq 0 9] supply:Vdd supply:Vss supply:IOVdd supply:IOVss \
  [bus_bits mem_dq 10 19]]
set west [concat [bus_bits mem_dq 20 30] supply:Vdd supply:Vss supply:IOVdd supply:IOVss \
  mem_dq\[31\] [bus_bits mem_ecc 0 6]]
set east [concat [bus_bits mem_addr 0 8] supply:Vdd supply:Vss supply:IOVdd supply:IOVss \
  [bus_bits mem_addr 9 17]]
set north [list mem_clk mem_cs_n mem_we_n supply:Vdd supply:Vss clk_core rst_n clk_test \
  test_mode scan_en supply:Vdd supply:Vss spi_sclk spi_cs_n spi_mosi spi_miso \
  supply:IOVdd supply:IOVss alarm bist_en bist_done bist_fail]

place_pads -row IO_SOUTH [side_pads south $south]
place_pads -row IO_WEST [side_pads west $west]
place_pads -row IO_EAST [side_pads east $east]
place_pads -row IO_NORTH [side_pads north $north]

dict for {kind left} $supply_pads {
  if { [llength $left] } {
    utl::error FLW 104 "sg13g2_IOPad$kind pads left over: $left"
  }
}

# corners, fillers between every pair of pads, then bond pads outside the ring
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
