# Instance names and cell names of one database, fillers aside
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no block in $::env(CELLS_ODB)"
  exit 1
}
set out [open $::env(CELLS_OUT) w]
puts $out "level [$block getName]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set loc [$inst getLocation]
  puts $out "[$inst getName] [$master getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]"
}
close $out
puts "listed [$block getName]"
