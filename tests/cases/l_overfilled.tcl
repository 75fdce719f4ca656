# bad input for scripts/l_utilization.py: a copy of a database with unplaced buffers added
# until cells and macros fill 75% of the L
read_db $::env(FILL_INPUT_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]

set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set l_area [expr {double($width) * $height * (1.0 - 0.3 * 0.3)}]

set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE BLOCK} && ![string match sg13g2_fill* [$master getName]]
       && [$master getName] != "dose_monitor" } {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}

set count [expr {int((0.75 * $l_area - $used) / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer "overfill_$index"
}
puts "added $count buffers"
write_db $::env(FILL_OUTPUT_ODB)
