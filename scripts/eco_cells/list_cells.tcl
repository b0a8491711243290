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
  # The unit a cell serves: that of the first named load on its outputs
  set unit (level)
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      # hierarchy divider, not an escaped slash inside a name
      if {[regexp {^((?:[^/\\]|\\.)+)/} [[$load getInst] getName] -> unit]} break
    }
    if {$unit ne "(level)"} break
  }
  puts $out "[$inst getName] [$master getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient] $unit"
}
close $out
puts "listed [$block getName]"
