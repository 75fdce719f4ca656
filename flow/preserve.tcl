# Buffers that the RTL instantiates by name carry clock definitions and the scan ports.
# Holding their output nets keeps buffer removal off them. Holding the cells instead would
# stop the resizer from buffering the nets that feed them (RSZ-3006).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
       && ![string match _* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
    utl::report "kept [$inst getName]"
  }
}
utl::info FLW 121 "$kept named buffers kept"
