# ECO on a routed database: the hold fallback's delay cells taken to the
# pins they feed
#
# Until the fix in flow/scripts/hold_fallback.tcl the global-route stage's
# hold fallback put each delay cell at its endpoint's instance location, for
# a macro its corner. On the top of c5a76dc 107 of 245 such cells stood 570
# to 970 um from their bank macro's pin on its bottom edge, and each drove
# that wire: sign-off read up to 561 fF and 4.9 ns of slew on them and setup
# -3.41 ns into the macros (layouts after the mends run record). Here each
# delay cell farther than VDEC_HOLD_MOVE_MIN um (50) from the pin it feeds
# is moved to that pin with the antenna diodes beside its input, the other
# cells stay locked while the moved ones
# are legalized, the wires of the moved cells' nets go, an incremental
# global route gives those nets new guides and the router routes them.
#
# Reads VDEC_HOLD_MOVE_IN (5_route.odb, with fillers) and writes
# VDEC_HOLD_MOVE_OUT (5_route_hold_move.odb) with the fillers back.
source $::env(SCRIPTS_DIR)/load.tcl
set move_in [expr {[env_var_exists_and_non_empty VDEC_HOLD_MOVE_IN] ? $::env(VDEC_HOLD_MOVE_IN) : "5_route.odb"}]
set move_out [expr {[env_var_exists_and_non_empty VDEC_HOLD_MOVE_OUT] ? $::env(VDEC_HOLD_MOVE_OUT) : "5_route_hold_move.odb"}]
set move_min [expr {[env_var_exists_and_non_empty VDEC_HOLD_MOVE_MIN] ? $::env(VDEC_HOLD_MOVE_MIN) : 50}]
load_design $move_in 5_route.sdc
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }

remove_fillers
global_route -start_incremental -allow_congestion

# The pin that a delay cell's output feeds: the one load that is neither a
# diode nor the cell itself
proc ::vdec_fb_load {inst} {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1} {
    utl::error FLW 880 "Hold cell [$inst getName] drives [llength $loads] loads besides diodes"
  }
  return [lindex $loads 0]
}

set cells 0
set moved {}
set nets [dict create]
foreach inst [$block getInsts] {
  if {![string match vdec_hold_fb_* [$inst getName]]} continue
  incr cells
  set load [::vdec_fb_load $inst]
  set box [$load getBBox]
  lassign [$inst getLocation] x y
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance <= $move_min} continue
  lappend moved [list $inst $distance]
  $inst setLocation [$box xMin] [$box yMin]
  # The antenna diodes that the loop put beside the cell's input go with it
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set diode [$iterm getInst]
    if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$diode getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > 30 * [$block getDbUnitsPerMicron]} continue
    $diode setLocation [$box xMin] [$box yMin]
    lappend moved [list $diode 0]
  }
  foreach term {A X} {
    set net [[$inst findITerm $term] getNet]
    dict set nets [$net getName] $net
  }
}
utl::info FLW 881 "Hold cells: $cells; cells and their input diodes moved to the pins: [llength $moved]"
if {[llength $moved] == 0} { utl::error FLW 882 "No hold cell farther than $move_min um from its pin" }

# Only the moved cells are legalized
set movers [dict create]
foreach entry $moved { dict set movers [[lindex $entry 0] getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set worst 0
foreach entry $moved {
  set inst [lindex $entry 0]
  if {![string match vdec_hold_fb_* [$inst getName]]} continue
  set box [[::vdec_fb_load $inst] getBBox]
  lassign [$inst getLocation] x y
  set d [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$d > $worst} { set worst $d }
}
utl::info FLW 883 [format "Moved hold cells after legalization: at most %.1f um from their pins" $worst]

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 884 "Wires of [dict size $nets] nets taken away"
global_route -end_incremental -allow_congestion

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_hold_move_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/hold_move_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$move_out
