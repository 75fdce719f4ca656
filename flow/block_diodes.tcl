# Antenna diodes at the edges of the hardened blocks
# The router's antenna check reads a block pin's gate, diffusion and metal only as the block's
# LEF states them, and never the metal inside the block. On the GDS, with the SRAMs' inner metal
# and gates, and where a driver or a diode protects a gate only from the metal layer that joins
# it, an SRAM's own wire takes up to 41% of the technology LEF's cumulative ratio of 200, and a
# net that the router passes stands above it. So every input pin of a block (the SRAMs and the
# dose monitor) gets an sg13g2_antennanp in the first rows outside the macro halo across from
# the pin, and every cell input that a block's output drives gets one beside its cell; each
# joins its net on Metal1. The pads are left out: their core-side pins lie about 230 um outside
# the nearest row, where a diode protects no more than the driver in the core already does.
# The GDS antenna check (scripts/antenna_gds.py) judges every net, the pads' included.
#
# Each target pin gets a diode of its own, which carries the pin's name in the property
# block_diode_pin. place_block_diodes is idempotent: a pin whose net holds its own diode gets
# no second one. It runs before global routing, after the global-route stage's own repairs,
# and in every session of the repair round, since a buffer that a repair puts in front of a
# block pin or a gate leaves that pin on a net without its diode. New diodes are placed at
# their targets, unlegalized; the caller legalizes them.

# The rows stop at the macro halo (MACRO_HALO, 20 um) around each SRAM, and the first rows
# outside it hold the macro's interface strip. The report counts a diode farther than the halo
# and 40 um more from its pin as a miss.
set ::block_diode_halo 20.0
if {[info exists ::env(MACRO_HALO)]} {
  set ::block_diode_halo $::env(MACRO_HALO)
}
set ::block_diode_reach [expr {$::block_diode_halo + 40.0}]
set ::block_diode_master sg13g2_antennanp

# {iterm x y} of every pin that needs a diode beside it, in database units
proc block_diode_targets {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} { continue }
      if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} { continue }
      set io [[$iterm getMTerm] getIoType]
      if {$io == "INPUT"} {
        # in the first row outside the halo, across from the edge that the pin lies on
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set halo [expr {round($::block_diode_halo * $dbu)}]
        if {[$pin yMax] - [$box yMin] > [$box yMax] - [$pin yMin]} {
          set y [expr {[$box yMax] + $halo}]
        } else {
          set y [expr {[$box yMin] - $halo - round(3.78 * $dbu)}]
        }
        lappend targets [list $iterm $x $y]
      } elseif {$io == "OUTPUT"} {
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getIoType] != "INPUT"} { continue }
          set load_master [[$load getInst] getMaster]
          if {[$load_master isBlock] || [$load_master getName] == $::block_diode_master} { continue }
          lassign [[$load getInst] getLocation] x y
          lappend targets [list $load $x $y]
        }
      }
    }
  }
  return $targets
}

# the group of the interface strip that a diode for this pin joins, or NULL
proc block_diode_group {iterm x y} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getGroup]
  }
  set reach [expr {$::block_diode_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set best "NULL"
  set best_distance 0
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region == "NULL" || ![string match pins_* [$group getName]]} { continue }
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {$dx + $dy}]
      if {$distance <= $reach && ($best == "NULL" || $distance < $best_distance)} {
        set best $group
        set best_distance $distance
      }
    }
  }
  return $best
}

# a location inside the group's region for a cell of the given size
proc block_diode_clamp {group x y width height} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
  set y [expr {max([$box yMin], min([$box yMax] - $height, $y))}]
  return [list $x $y]
}

proc block_diode_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the pin's own diode on its net, or NULL
proc block_diode_own {iterm} {
  set name [block_diode_pin_name $iterm]
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] != $::block_diode_master} { continue }
    set property [odb::dbStringProperty_find $inst block_diode_pin]
    if {$property != "NULL" && [$property getValue] == $name} {
      return $inst
    }
  }
  return "NULL"
}

proc block_diode_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Adds the missing diodes and returns them. A net that the flow holds (dont-touch) is
# released for the connection and held again.
# {iterm x y} of the cell input pins that a file lists as 'INSTANCE PIN ...' lines (lines
# from '#' on are comments), for the repair round's diode session; a pin that is not in the
# database stops it
proc block_diode_listed {file} {
  set block [ord::get_db_block]
  set targets {}
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    if {![regexp {^(\S+) (\S+)} $line -> name pin]} {
      utl::error FLW 163 "block diodes: unread line in $file: $line"
    }
    set inst [$block findInst $name]
    if {$inst == "NULL" || [$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] == "NULL"} {
      utl::error FLW 164 "block diodes: $name/$pin from $file is not a connected pin"
    }
    lassign [$inst getLocation] x y
    lappend targets [list [$inst findITerm $pin] $x $y]
  }
  close $f
  return $targets
}

# extra: more {iterm x y} targets than the blocks' own
proc place_block_diodes {{extra {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_diode_master]
  if {$master == "NULL"} {
    utl::error FLW 160 "block diodes: no master $::block_diode_master"
  }
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^block_diode_([0-9]+)$} [$inst getName] -> n] && $n >= $index} {
      set index [expr {$n + 1}]
    }
  }
  set added {}
  set targets [concat [block_diode_targets] $extra]
  set present 0
  foreach target $targets {
    lassign $target iterm x y
    if {[block_diode_own $iterm] != "NULL"} {
      incr present
      continue
    }
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $master block_diode_$index]
    incr index
    odb::dbStringProperty_create $diode block_diode_pin [block_diode_pin_name $iterm]
    # A load that stands in a macro's interface strip, an inclusive region (place_interface.tcl),
    # shares its group with the diode, and a block input's diode joins the strip beside the
    # pin; the detailed placer keeps every other cell out of a region.
    set group [block_diode_group $iterm $x $y]
    if {$group != "NULL"} {
      $group addInst $diode
      lassign [block_diode_clamp $group $x $y [$master getWidth] [$master getHeight]] x y
    }
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    [$diode findITerm A] connect $net
    if {$held} { $net setDoNotTouch 1 }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  utl::info FLW 161 "block diodes: [llength $targets] pins, $present with their own diode, [llength $added] diodes added"
  return $added
}

# Legalizes the given cells with every other placed cell held where it is.
proc legalize_only {insts} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $insts {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] != "PLACED" || [dict exists $free [$inst getName]]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # the reach that the stage's own legalization uses (route_global.tcl)
  if {[info commands ::detailed_placement_near] != ""} {
    set status [catch {::detailed_placement_near -max_displacement {1500 300}} message]
  } else {
    set status [catch {detailed_placement -max_displacement {1500 300}} message]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error $message
  }
}

# Writes each target pin with the distance from its centre to its own diode's, and counts
# a pin without its diode or with it beyond the reach as a miss.
proc report_block_diodes {file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file w]
  set worst 0.0
  set missing 0
  set far 0
  set targets [block_diode_targets]
  foreach target $targets {
    lassign $target iterm
    set pin [block_diode_pin_name $iterm]
    set diode [block_diode_own $iterm]
    if {$diode == "NULL"} {
      incr missing
      puts $out "$pin [[$iterm getNet] getName] none"
      continue
    }
    lassign [block_diode_pin_centre $iterm] px py
    set box [$diode getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {double(abs($dx - $px) + abs($dy - $py)) / $dbu}]
    if {$distance > $::block_diode_reach} { incr far }
    if {$distance > $worst} { set worst $distance }
    puts $out [format "%s %s %s %.2f" $pin [[$iterm getNet] getName] [$diode getName] $distance]
  }
  set summary [format "block diodes: %d pins, %d without their diode, %d with it beyond %.0f um, farthest %.2f um" \
    [llength $targets] $missing $far $::block_diode_reach $worst]
  puts $out $summary
  close $out
  utl::info FLW 162 $summary
  return [expr {$missing + $far}]
}
