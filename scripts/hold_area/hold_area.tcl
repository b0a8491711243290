# Area of hold repair against the standard-cell area of one level

set limit $::env(HOLD_LIMIT)
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no block in $::env(HOLD_ODB)"
  exit 1
}
set level [$block getName]

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cell areas
# The resizer names its hold buffers hold<N>, under the instance path of the
# logic they sit in. Delay cells count wherever they came from.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_count 0
set delay_area 0.0
set delay_count 0
set repair_area 0.0
set repair_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set size [area $master]
  set cell_area [expr {$cell_area + $size}]
  incr cells
  set named [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
  set delay [string match sg13g2_dly* [$master getName]]
  if {$named} {
    set hold_area [expr {$hold_area + $size}]
    incr hold_count
  }
  if {$delay} {
    set delay_area [expr {$delay_area + $size}]
    incr delay_count
  }
  if {$named || $delay} {
    set repair_area [expr {$repair_area + $size}]
    incr repair_count
  }
}

if {$cells == 0 || $cell_area <= 0.0} {
  puts "FAIL $level: no standard cells in $::env(HOLD_ODB)"
  exit 1
}
set ratio [expr {100.0 * $repair_area / $cell_area}]
puts [format "%s: standard cells %d, %.0f um2 (macros, fillers and decaps left out)" $level $cells $cell_area]
puts [format "%s: hold buffers by name %d, %.0f um2; delay cells %d, %.0f um2" $level $hold_count $hold_area $delay_count $delay_area]
if {$ratio < $limit} {
  puts [format "ok   %s: hold repair %d cells, %.0f um2, %.2f%% of the standard-cell area (limit %s%%)" \
    $level $repair_count $repair_area $ratio $limit]
  exit 0
}
puts [format "FAIL %s: hold repair %d cells, %.0f um2, %.2f%% of the standard-cell area, limit %s%%" \
  $level $repair_count $repair_area $ratio $limit]
exit 1
