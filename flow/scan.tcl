namespace eval scan {
  variable twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  variable clock_inputs {sg13g2_slgcp_1 CLK sg13g2_lgcp_1 CLK}
}

proc scan::port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set p2c [[$iterm getInst] findITerm p2c]
    if { [[$iterm getMTerm] getName] == "pad" && $p2c != "NULL" } {
      return [$p2c getNet]
    }
  }
  utl::error FLW 110 "port $port reaches no input pad"
}

proc scan::driver {net} {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The shift group whose clock reaches a clock mux's test input, found from the name of the
# test controller's buffer that defines shift_clk<g>.
proc scan::shift_group {net} {
  while { [set iterm [scan::driver $net]] != "NULL" } {
    set inst [$iterm getInst]
    if { [regexp {shift_buffer_(\d)$} [$inst getName] -> group] } {
      return $group
    }
    if { ![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# {tree group} of a register clock pin: the clock mux that feeds it in test mode, through
# buffers, inverters and clock gates. Empty when no mux with a shift clock is found, as for
# the test controller's own flops.
proc scan::tree {inst} {
  variable clock_inputs
  set test_mode [scan::port_net test_mode]
  set net [[$inst findITerm CLK] getNet]
  while { [set iterm [scan::driver $net]] != "NULL" } {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_mux2_* $master] } {
      if { [[$driver findITerm S] getNet] != $test_mode } {
        return {}
      }
      set group [scan::shift_group [[$driver findITerm A1] getNet]]
      if { $group == "" } {
        return {}
      }
      return [list [$driver getName] $group]
    } elseif { [dict exists $clock_inputs $master] } {
      set net [[$driver findITerm [dict get $clock_inputs $master]] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Swap every register on a group clock for its scan twin, keeping its name and nets.
proc scan::swap {} {
  variable twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan::port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $twins $master] } {
      continue
    }
    if { ![llength [scan::tree $inst]] } {
      lappend kept [$inst getName]
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
      scan::attach [$twin findITerm $pin] $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 111 "scan: $swapped registers swapped to scan flops, [llength $kept] kept off the chains"
  foreach name $kept {
    utl::report "  not scanned: $name"
  }
}

# Connect through a net's don't-touch flag, which the named scan buffers carry.
proc scan::attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc scan::output_net {iterm name} {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The second stage of a synchronizer whose first stage is inst, or NULL.
proc scan::second_stage {inst} {
  if { ![string match *first_q* [$inst getName]] } {
    return NULL
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[lindex $loads 0] getMTerm] == "NULL"
       || [[[lindex $loads 0] getMTerm] getName] != "D" } {
    return NULL
  }
  return [[lindex $loads 0] getInst]
}

# Serpentine order over bands 60 um high, so that neighbours in a chain are neighbours on the die.
proc scan::serpentine_key {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set band [expr {int($y / (60.0 * $dbu))}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc scan::stitch {scan_in scan_out} {
  variable twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_masters [dict values $twins]

  # scan flops by group, a synchronizer's two stages as one unit
  set units [dict create]
  set seconds {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $scan_masters } {
      continue
    }
    set second [scan::second_stage $inst]
    if { $second != "NULL" } {
      lappend seconds $second
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $scan_masters || $inst in $seconds } {
      continue
    }
    lassign [scan::tree $inst] tree group
    set members [list $inst]
    set second [scan::second_stage $inst]
    if { $second != "NULL" } {
      lappend members $second
    }
    dict lappend units $group [list $tree {*}[scan::serpentine_key $inst] $members]
  }

  set tie_high [$db findMaster sg13g2_tiehi]
  set lockup [$db findMaster sg13g2_dllrq_1]
  set chains_per_group $::env(SCAN_CHAINS_PER_GROUP)
  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach group [lsort [dict keys $units]] {
    # one stretch per clock tree, each in serpentine order
    set ordered [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
      [dict get $units $group]]]]
    set total 0
    foreach unit $ordered {
      incr total [llength [lindex $unit 3]]
    }

    set position 0
    for {set chain 0} {$chain < $chains_per_group} {incr chain} {
      set length [expr {($chain + 1) * $total / $chains_per_group - $chain * $total / $chains_per_group}]
      set last [expr {$chain == $chains_per_group - 1}]
      set flops {}
      while { $position < [llength $ordered] && ([llength $flops] < $length || $last) } {
        lappend flops {*}[lindex $ordered $position 3]
        incr position
      }

      # stitch, with a lockup latch wherever the chain changes clock tree
      set net [lindex $scan_in $group $chain]
      set previous NULL
      set lockups 0
      foreach inst $flops {
        if { $previous != "NULL" } {
          set net [scan::output_net [$previous findITerm Q] "[$previous getName]_scan"]
          if { [lindex [scan::tree $previous] 0] != [lindex [scan::tree $inst] 0] } {
            set name "scan_lockup_${group}_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            foreach cell [list $latch $tie] {
              $cell setLocation {*}[$previous getLocation]
              $cell setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            scan::attach [$latch findITerm D] $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            incr lockups
          }
        }
        scan::attach [$inst findITerm SCD] $net
        set previous $inst
      }
      set tail [scan::output_net [$previous findITerm Q] "[$previous getName]_scan"]
      set out_iterm [lindex $scan_out $group $chain]
      if { $out_iterm != "NULL" } {
        scan::attach $out_iterm $tail
      }
      puts $report "chain $group $chain [llength $flops] $lockups [lmap inst $flops {$inst getName}]"
      utl::info FLW 112 \
        "scan: group $group chain $chain has [llength $flops] flops and $lockups lockup latches"
    }
  }
  close $report
}
