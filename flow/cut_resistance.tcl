# Via resistance for extraction. The extraction rules hold no via resistance, so the extractor
# takes each via's from the database's cut layer, and the platform's RC settings, which every
# stage sources for its estimates, write 2 ohm there (set_layer_rc -via) where the kit's
# technology LEF gives 20 ohm. The sign-off extracts with the kit's values. On flow run 28c's
# final database the repair round's extraction with 2 ohm vias read +0.045 ns of shift hold at
# the fast corner where the sign-off read -0.0028 ns; with the kit's values it reads the
# sign-off's figures to the picosecond at both corners.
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
