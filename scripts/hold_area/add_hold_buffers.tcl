# Spoilt copy of a database for the hold-area check's failure run: unconnected
# buffers named like the resizer's hold buffers, a fifth of the cell area

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
}

set count [expr {int(ceil(0.2 * $cell_area / $size))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000000 + $index}]
}
write_db $::env(HOLD_BAD_ODB)
puts [format "added %d buffers named hold900000000 and up, %.0f um2, to a copy at %s" $count [expr {$count * $size}] $::env(HOLD_BAD_ODB)]
