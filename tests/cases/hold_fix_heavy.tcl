# bad input for scripts/hold_fix_area.py: a copy of a database with hold repair buffers
# added up to 10% of its cell area, unplaced and unconnected
read_db $::env(HOLD_INPUT_ODB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && ![string match sg13g2_fill* [$master getName]] } {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}

set count [expr {int(0.1 * $cell_area / ([$delay getWidth] * [$delay getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $delay "hold[expr {900000 + $index}]"
}
puts "added $count hold buffers"
write_db $::env(HOLD_OUTPUT_ODB)
