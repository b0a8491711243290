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

# The global-route cell (xMin yMin xMax yMax) that holds a point
proc ::vdec_gcell {x y} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [[ord::get_db_block] getDieArea]
  set x0 [lindex $xs 0]; set x1 [$die xMax]
  foreach gx $xs { if {$gx <= $x} { set x0 $gx } elseif {$gx < $x1} { set x1 $gx; break } }
  set y0 [lindex $ys 0]; set y1 [$die yMax]
  foreach gy $ys { if {$gy <= $y} { set y0 $gy } elseif {$gy < $y1} { set y1 $gy; break } }
  return [list $x0 $y0 $x1 $y1]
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
    set diode [odb::dbInst_create $block $master ANTENNA_OWN_$index]
    incr index
    if {[[$inst getMaster] isBlock]} {
      # A macro's or block's pin: the diode goes down at the pin, and the
      # legalizer takes it to the nearest free site outside the macro
      set box [$iterm getBBox]
      $diode setLocation [$box xMin] [$box yMin]
    } else {
      set box [$inst getBBox]
      $diode setOrient [$inst getOrient]
      $diode setLocation [expr {[$box xMin] - $width}] [$box yMin]
    }
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $diode }
    lappend made [list [$diode getName] $iterm]
  }
  if {[llength $made] == 0} {
    utl::info FLW 855 "No gate pin breaks an antenna ratio: no diode placed"
    return 0
  }
  # Only the new diodes move
  set locked {}
  set new [dict create]
  foreach entry $made { dict set new [lindex $entry 0] 1 }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} { utl::warn FLW 856 "Legalization of the diodes stopped: $message" }
  set dropped [::vdec_drop_illegal_diodes $::env(REPORTS_DIR)/own_diode_placement.json]
  global_connect
  # The router keeps a net's wires in a new session and does not see a pin
  # that joined the net since, so each net with a new diode loses its wires
  # and gains guides from the gate's global-route cell to the diode's:
  # Metal1 at the diode, Metal2 over both cells.
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer Metal1]
  set m2 [$tech findLayer Metal2]
  set nets {}
  set placed 0
  foreach entry $made {
    lassign $entry name iterm
    set diode [$block findInst $name]
    if {$diode eq "NULL"} continue
    incr placed
    set net [$iterm getNet]
    set gbox [$iterm getBBox]
    set dbox [$diode getBBox]
    set g [::vdec_gcell [expr {([$gbox xMin] + [$gbox xMax]) / 2}] [expr {([$gbox yMin] + [$gbox yMax]) / 2}]]
    set d [::vdec_gcell [expr {([$dbox xMin] + [$dbox xMax]) / 2}] [expr {([$dbox yMin] + [$dbox yMax]) / 2}]]
    set rect [odb::Rect]
    $rect init {*}$d
    odb::dbGuide_create $net $m1 $m2 $rect 0
    set rect [odb::Rect]
    $rect init [expr {min([lindex $g 0], [lindex $d 0])}] [expr {min([lindex $g 1], [lindex $d 1])}] \
      [expr {max([lindex $g 2], [lindex $d 2])}] [expr {max([lindex $g 3], [lindex $d 3])}]
    odb::dbGuide_create $net $m2 $m2 $rect 0
    if {$net ni $nets} { lappend nets $net }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 858 "Nets whose wires go, to be routed again with their diodes: [llength $nets]"
  utl::info FLW 857 "Own antenna diodes: [llength $made] made, $placed placed"
  return $placed
}
