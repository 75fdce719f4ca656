source $::env(FLOW_DIR)/geometry.tcl

# Each macro's interface cells are held in a strip of the channel on its pin side: the first
# gate on every output (whose input is the macro's 64 fF limit), the gates and the register
# that follow it on a path of single loads, and the register or tie cell that drives an input
# of this macro and of no other. They are moved
# there after global placement and kept there by an inclusive region, because the global
# placer's regions diverge on strips this narrow (GPL-0304). The detailed placer keeps other
# cells out of a region and legalizes a region only on whole rows and sites, so each strip is
# MACRO_STRIP_ROWS whole rows, and the rows between the two strips of a channel stay open to
# the repair and delay cells on the macros' nets.
set block [ord::get_db_block]

# the channels open again; the corner's blockage stays
lassign [corner_box] corner_x corner_y
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] != $corner_x || [$box yMin] != $corner_y } {
    odb::dbBlockage_destroy $blockage
  }
}

set ::strip_halo [dbu $::env(MACRO_HALO)]

proc is_macro {inst} {
  return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL"
       || [[$iterm getMTerm] getSigType] == "CLOCK" } {
    return "NULL"
  }
  return $net
}

# A gate on a macro output, and the gates after it while each drives one input, up to the
# register that they feed: the raw output's path into its stage register.
proc output_cone {gate depth} {
  set cells [list $gate]
  if { [[$gate getMaster] isSequential] || $depth == 0 } {
    return $cells
  }
  foreach output [$gate getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    set loads {}
    foreach next [[$output getNet] getITerms] {
      if { [$next isInputSignal] } {
        lappend loads [$next getInst]
      }
    }
    foreach next $loads {
      if { [[$next getMaster] isSequential] } {
        lappend cells $next
      } elseif { [llength $loads] == 1 } {
        lappend cells {*}[output_cone $next [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

proc interface_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set net [signal_net $iterm]
    if { $net == "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load getInst] != $macro && [$load isInputSignal] } {
          lappend cells {*}[output_cone [$load getInst] 3]
        }
      }
      continue
    }
    set driver "NULL"
    set macros {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      } elseif { [is_macro [$other getInst]] } {
        lappend macros [$other getInst]
      }
    }
    if { $driver != "NULL" && [llength [lsort -unique $macros]] == 1
         && ([[$driver getMaster] isSequential] || [string match sg13g2_tie* [[$driver getMaster] getName]]) } {
      lappend cells $driver
    }
  }
  # by name: the group keeps its cells in the order they are added and the detailed placer
  # legalizes them in that order, so an order of the objects' handles, which follow memory
  # addresses, made the detailed placement differ from run to run on the same input
  set named {}
  foreach cell $cells {
    dict set named [$cell getName] $cell
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# the strip on the pin side, whole rows and sites from the halo on: pins are on the south edge
# of an upright macro, north when mirrored
proc pin_strip {macro} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  set core [$block getCoreArea]
  set rows [expr {$::env(MACRO_STRIP_ROWS) * $height}]
  set box [$macro getBBox]
  set x1 [expr {[$core xMin] + ([$box xMin] - [$core xMin] + $width - 1) / $width * $width}]
  set x2 [expr {[$core xMin] + ([$box xMax] - [$core xMin]) / $width * $width}]
  if { [$macro getOrient] == "MX" } {
    set y1 [expr {[$core yMin] + ([$box yMax] + $::strip_halo - [$core yMin] + $height - 1) / $height * $height}]
    set y2 [expr {$y1 + $rows}]
  } else {
    set y2 [expr {[$core yMin] + ([$box yMin] - $::strip_halo - [$core yMin]) / $height * $height}]
    set y1 [expr {$y2 - $rows}]
  }
  return [list $x1 $y1 $x2 $y2]
}

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

set total 0
foreach macro [$block getInsts] {
  if { ![is_macro $macro] } {
    continue
  }
  lassign [pin_strip $macro] x1 y1 x2 y2
  set label [regsub -all {[^A-Za-z0-9]+} [string map {.u_macro "" .u_sram "" .u_data ""} [$macro getName]] _]
  set region [odb::dbRegion_create $block pins_$label]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region pins_$label]
  set cells [interface_cells $macro]
  foreach cell $cells {
    if { [$cell getGroup] != "NULL" } {
      continue
    }
    set master [$cell getMaster]
    lassign [$cell getLocation] x y
    $cell setLocation [clamp $x $x1 [expr {$x2 - [$master getWidth]}]] \
      [clamp $y $y1 [expr {$y2 - [$master getHeight]}]]
    $group addInst $cell
    incr total
  }
  utl::info FLW 132 "[llength [$group getInsts]] interface cells of [$macro getName] held beside its pins"
}
utl::info FLW 133 "$total interface cells in macro pin strips"
