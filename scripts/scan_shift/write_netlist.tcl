# Netlist of one level for the scan simulation, with the pins of its macros

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(SCAN_ODB)"
}

# Physical cells carry no logic, so they stay out of the netlist
set physical {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match {*fill*} $name] || [string match {*decap*} $name]
      || [string match {*antenna*} $name] || [string match {*tap*} $name]} {
    lappend physical $name
  }
  if {[$master isBlock]} {
    dict set macros $name $master
  }
}
set physical [lsort -unique $physical]
puts "scan netlist: [$block getName], [llength [$block getInsts]] instances, dropped masters: $physical"

if {[llength $physical]} {
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
} else {
  write_verilog $::env(SCAN_NETLIST)
}

# Macro pins, for a stand-in of a hardened block
set stream [open $::env(SCAN_MACRO_PINS) w]
dict for {name master} $macros {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $stream "$name [$mterm getName] [string tolower [$mterm getIoType]]"
  }
}
close $stream
