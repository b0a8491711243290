# Antenna diodes placed by the flow itself, after the detailed route
# At the top, repair_antennas after the route stops the tool (signal 11 in
# RepairAntennas::setDiodeLoc, inside dbInst::getBBox) on the second diode of
# its second net (b_bm[49], whose gates are four standard cells), with 129
# nets to repair; it stopped so on every try (top of f2ad133, and a probe on
# its routed database with the repair's debug output). ::vdec_own_diodes does
# the repair's placement step without it: it reads the antenna check's
# report, and gives every gate pin that breaks a ratio one sg13g2_antennanp
# on the pin's net, put down beside the gate's cell. Every other cell is
# locked while the legalizer finds the diodes their sites, so nothing that is
# routed moves; a diode that finds no site is removed again. The detailed
# router then joins the diodes to their nets. Returns the number placed.
source [file join [file dirname [info script]] eco_diodes.tcl]

proc ::vdec_antenna_pins {report} {
  set pins {}
  set file [open $report]
  set net ""
  set pin ""
  set pin_bad 0
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      if {$pin ne "" && $pin_bad} { lappend pins [list $net $pin] }
      set net $name
      set pin ""
      set pin_bad 0
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      if {$pin ne "" && $pin_bad} { lappend pins [list $net $pin] }
      set pin $name
      set pin_bad 0
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        close $file
        utl::error FLW 850 "Antenna report $report: a violation outside any pin: $line"
      }
      set pin_bad 1
    }
  }
  if {$pin ne "" && $pin_bad} { lappend pins [list $net $pin] }
  close $file
  return $pins
}

proc ::vdec_own_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { utl::error FLW 851 "No sg13g2_antennanp in the libraries" }
  set width [$master getWidth]
  set index 0
  while {[$block findInst ANTENNA_OWN_$index] ne "NULL"} { incr index }
  set made {}
  foreach entry [::vdec_antenna_pins $report] {
    lassign $entry net_name pin_name
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set term [string range $pin_name [expr {$cut + 1}] end]
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 852 "Antenna report names $net_name / $pin_name, which the database lacks"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      utl::error FLW 853 "Antenna report: $pin_name is not on net $net_name"
    }
    if {[[$inst getMaster] isBlock]} {
      utl::warn FLW 854 "Antenna pin $pin_name is a block's: no diode beside it"
      continue
    }
    set diode [odb::dbInst_create $block $master ANTENNA_OWN_$index]
    incr index
    set box [$inst getBBox]
    $diode setOrient [$inst getOrient]
    $diode setLocation [expr {[$box xMin] - $width}] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $diode }
    lappend made $diode
  }
  if {[llength $made] == 0} {
    utl::info FLW 855 "No gate pin breaks an antenna ratio: no diode placed"
    return 0
  }
  # Only the new diodes move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string first ANTENNA_OWN_ [$inst getName]] != 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} { utl::warn FLW 856 "Legalization of the diodes stopped: $message" }
  set dropped [::vdec_drop_illegal_diodes $::env(REPORTS_DIR)/own_diode_placement.json]
  global_connect
  set placed [expr {[llength $made] - [llength $dropped]}]
  utl::info FLW 857 "Own antenna diodes: [llength $made] made, $placed placed"
  return $placed
}
