# Macro clock pins on an early branch of the built tree
# The SRAMs need about 1.0 ns of input hold at the slow corner, so their clock
# pins see the edge MACRO_CLOCK_LEAD ns before the registers' mean arrival.
# One head buffer taps a tree net and feeds a leaf buffer for each group of
# pins that lie close together (a channel between facing macros).

set block [ord::get_db_block]
set db [ord::get_db]
# A caller with several groups of macros sets its own lead for each
if {[info exists ::macro_clock_lead]} {
  set lead [expr {$::macro_clock_lead * 1e-9}]
} else {
  set lead [expr {$::env(MACRO_CLOCK_LEAD) * 1e-9}]
}
set corner slow
set group_span 100.0
set max_fanout 8

if {![info exists ::macro_clock_pins] || ![llength $::macro_clock_pins]} {
  utl::error FLW 732 "No macro clock pins were taken off before the tree"
}

# The arrival helpers come with the sign-off SDC procedures
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_location {inst_name pin_name} {
  set iterm [[ord::get_db_block] findInst $inst_name]
  set iterm [$iterm findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Pin groups
# Pins within group_span um of a group's first pin share a leaf buffer.
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  lassign [pin_location $inst_name $pin_name] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex [lindex $groups $index] 0] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) < [ord::microns_to_dbu $group_span]} {
      lset groups $index [concat [lindex $groups $index] [list [list $x $y $inst_name $pin_name]]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend groups [list [list $x $y $inst_name $pin_name]] }
}

# Branch cells
set head [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_head]
set trunk [odb::dbNet_create $block macro_clock_trunk]
$trunk setSigType CLOCK
[$head findITerm X] connect $trunk
set leaf_index 0
set sum_x 0
set sum_y 0
foreach group $groups {
  if {[llength $group] > $max_fanout} {
    utl::error FLW 733 "[llength $group] macro clock pins in one group, more than $max_fanout"
  }
  set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] macro_clock_leaf_$leaf_index]
  set net [odb::dbNet_create $block macro_clock_$leaf_index]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $trunk
  [$leaf findITerm X] connect $net
  set group_x 0
  set group_y 0
  foreach member $group {
    lassign $member x y inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
    incr group_x $x
    incr group_y $y
  }
  set group_x [expr {$group_x / [llength $group]}]
  set group_y [expr {$group_y / [llength $group]}]
  incr sum_x $group_x
  incr sum_y $group_y
  # Legalization moves the leaf out of the keep-out into the channel
  $leaf setLocation $group_x $group_y
  $leaf setPlacementStatus PLACED
  incr leaf_index
}
$head setLocation [expr {$sum_x / $leaf_index}] [expr {$sum_y / $leaf_index}]
$head setPlacementStatus PLACED
global_connect

# Tap candidates: clock nets with room for one more load
# Instance of a pin name, whose own name may hold slashes
proc pin_instance {pin_name} {
  return [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
}

# Arrival of the macros' own clock only. A net of another clock's tree must
# never become a tap: the top's first per-channel run hung a bank on
# axil_clk's tree.
set ::macro_clock_name [expr {[info exists ::env(MACRO_CLOCK_NAME)] ? $::env(MACRO_CLOCK_NAME) : "clk"}]

proc clock_arrival_at {pin_name corner} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $found $::macro_clock_name $corner]} {
    return [dict get $found $::macro_clock_name $corner]
  }
  return ""
}

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match macro_clock_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set driver_master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $driver_master]} continue
  if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
  lappend tree_nets [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}
if {![llength $tree_nets]} {
  utl::error FLW 734 "No clock tree net with room for the macro branch"
}

lassign [::clock_arrival::measure $::macro_clock_name] clock_name register_pins means
set target [expr {[dict get $means $corner] - $lead}]

# A caller may keep the taps near the pins, so that the branch delay measured
# on one tap holds for the others
set candidates {}
foreach entry $tree_nets {
  lassign $entry net driver_pin
  if {[info exists ::macro_clock_radius]} {
    lassign [[pin_instance $driver_pin] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $sum_x / $leaf_index) + abs($tap_y - $sum_y / $leaf_index)}]
    if {$distance > [ord::microns_to_dbu $::macro_clock_radius]} continue
  }
  set arrival [clock_arrival_at $driver_pin $corner]
  if {$arrival ne ""} { lappend candidates [list $arrival $net $driver_pin] }
}
if {![llength $candidates]} {
  utl::error FLW 737 "No clock tap within reach of the macro branch"
}

proc macro_arrival {corner} {
  # Arrivals are read off the vertices, so the timing must be brought up to date first
  sta::worst_slack_cmd max
  set values {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set arrival [clock_arrival_at "$inst_name/$pin_name" $corner]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} {
    utl::error FLW 736 "No clock arrival at the macro clock pins"
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Trunk repeaters
# A branch whose tap lies far from its pins gets sg13g2_buf_16 repeaters
# about trunk_span um apart on the straight line to the leaves. The top's
# partition branch ran 3.9 mm from a tap near the clock port to the
# partition's pin behind one buffer, which alone took 2.0 ns.
set ::trunk_span 400.0
set ::macro_clock_centre [list [expr {$sum_x / $leaf_index}] [expr {$sum_y / $leaf_index}]]

proc place_trunk {head} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set trunk [$block findNet macro_clock_trunk]
  foreach inst [$block getInsts] {
    if {[string match macro_clock_repeater_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  foreach net [$block getNets] {
    if {[string match macro_clock_feed_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  set output [$head findITerm X]
  if {[$output getNet] ne "NULL"} { $output disconnect }

  lassign [$head getLocation] head_x head_y
  lassign $::macro_clock_centre centre_x centre_y
  set length [expr {abs($centre_x - $head_x) + abs($centre_y - $head_y)}]
  set count [expr {int($length / [ord::microns_to_dbu $::trunk_span])}]
  set feed_net $trunk
  if {$count > 0} {
    set feed_net [odb::dbNet_create $block macro_clock_feed_0]
    $feed_net setSigType CLOCK
  }
  $output connect $feed_net
  for {set index 0} {$index < $count} {incr index} {
    set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_repeater_$index]
    [$repeater findITerm A] connect $feed_net
    if {$index == $count - 1} {
      set feed_net $trunk
    } else {
      set feed_net [odb::dbNet_create $block macro_clock_feed_[expr {$index + 1}]]
      $feed_net setSigType CLOCK
    }
    [$repeater findITerm X] connect $feed_net
    set fraction [expr {double($index + 1) / ($count + 1)}]
    $repeater setLocation [expr {int($head_x + $fraction * ($centre_x - $head_x))}] \
      [expr {int($head_y + $fraction * ($centre_y - $head_y))}]
    $repeater setPlacementStatus PLACED
  }
  global_connect
}

proc hang_branch {head net driver_pin} {
  set input [$head findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  set driver [pin_instance $driver_pin]
  lassign [$driver getLocation] x y
  $head setLocation $x $y
  place_trunk $head
  estimate_parasitics -placement
}

# Tap search
# The branch delay is measured on one tap and the tap nearest the target
# taken, until the choice settles.
set chosen [lindex [lsort -real -index 0 $candidates] 0]
set tried {}
for {set round 0} {$round < 6} {incr round} {
  lassign $chosen tap_arrival net driver_pin
  hang_branch $head $net $driver_pin
  lappend tried [$net getName]
  lassign [macro_arrival $corner] early late
  set branch [expr {($early + $late) / 2 - $tap_arrival}]
  set best ""
  foreach candidate $candidates {
    set error [expr {abs([lindex $candidate 0] + $branch - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error {*}$candidate] }
  }
  set next [lrange $best 1 end]
  if {[[lindex $next 1] getName] in $tried} {
    if {[[lindex $next 1] getName] ne [$net getName]} {
      set chosen $next
      lassign $chosen tap_arrival net driver_pin
      hang_branch $head $net $driver_pin
    }
    break
  }
  set chosen $next
}

# Head size
# The taps lie a buffer delay apart, so the head's size trims what is left.
set best ""
foreach master_name {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
  $head swapMaster [$db findMaster $master_name]
  estimate_parasitics -placement
  lassign [macro_arrival $corner] early late
  set error [expr {abs(($early + $late) / 2 - $target)}]
  if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $master_name] }
}
$head swapMaster [$db findMaster [lindex $best 1]]
estimate_parasitics -placement

lassign [macro_arrival $corner] early late
utl::info FLW 735 [format "Macro clock branch on %s, head %s: macros at %.3f to %.3f ns, registers' mean %.3f ns, target %.3f ns (%s)" \
  [[lindex $chosen 1] getName] [[$head getMaster] getName] [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {[dict get $means $corner] * 1e9}] \
  [expr {$target * 1e9}] $corner]
