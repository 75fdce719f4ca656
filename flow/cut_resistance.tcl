# Via resistance for extraction. The platform's RC settings, which every stage sources for its
# estimates, write 2 ohm into the database's via layers (set_layer_rc -via) where the kit's
# technology LEF gives 20 ohm, and the sign-off sets the kit's values before it extracts. The
# extractor's output does not depend on them: on flow run 28c's final database the SPEF with the
# kit's values is the same, line for line after the date, as with the database's 2 ohm. They are
# set so that the flow's extraction starts from the same database as the sign-off's.
proc kit_cut_resistances {} {
  set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set file [open $path]
  set layer ""
  set cut 0
  set values {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^LAYER\s+(\S+)} $line - name] } {
      set layer $name
      set cut 0
    } elseif { $layer != "" && [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $layer != "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms] } {
      dict set values $layer $ohms
    } elseif { [regexp {^END\s+(\S+)} $line - name] && $name == $layer } {
      set layer ""
    }
  }
  close $file
  return $values
}

proc set_kit_cut_resistances {} {
  set values [kit_cut_resistances]
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] != "CUT" } {
      continue
    }
    set name [$layer getName]
    if { ![dict exists $values $name] } {
      utl::error FLW 160 "via resistance: the kit's technology LEF gives none for cut layer $name"
    }
    $layer setResistance [dict get $values $name]
  }
  utl::info FLW 161 "via resistance from the kit's technology LEF: $values"
}
