# Clearing the router violations that the antenna loop's route leaves,
# in a session of its own
#
# The antenna loop (flow/scripts/eco_antennas.tcl) takes away the wires of
# each net that gets a diode and routes it again along its old guides. On
# the rebuilt top two such nets, long flop inputs across the precinct
# buffer's write queues, met nets that had taken their tracks meanwhile,
# and 28 violations stood unchanged through ten passes of each of three
# rounds (rebuild run record). They run 200 um along Metal2 in the one
# global-route cell column between the top's logic and the partition's
# north-west corner, where the nets into the partition's north pins crowd.
# Routed again alone, with their partners, along the same guides (and along
# an incremental global route's, which came out the same), they stood at
# 29 after four passes. Before the loop the same region had routed clean
# with every net in it free. So every signal net whose guides cross a
# violation's box, widened by VDEC_CLEAR_MARGIN um (15) on each side, loses
# its wires, and the router routes them all again together, in up to
# VDEC_CLEAR_ROUNDS rounds (3), each on the boxes of the previous round's
# report. Then the fillers go back and 5_route.odb is written for the
# final stage.
#
# VDEC_CLEAR_IN names the router's database (5_4_eco_antenna_drt.odb) and
# VDEC_CLEAR_REPORT its report (5_eco_antenna_drc.rpt in the reports
# folder). A report that does not exist, a box that cannot be read or a
# count of boxes unlike the count of violations stops the stage. The
# antenna check after the last round is written to route_clear_antennas.log
# (nets rerouted here may break the ratio again; sign-off's check counts).
source $::env(SCRIPTS_DIR)/load.tcl
set clear_in [expr {[env_var_exists_and_non_empty VDEC_CLEAR_IN] ? $::env(VDEC_CLEAR_IN) : "5_4_eco_antenna_drt.odb"}]
set report [expr {[env_var_exists_and_non_empty VDEC_CLEAR_REPORT] ? $::env(VDEC_CLEAR_REPORT) : "$::env(REPORTS_DIR)/5_eco_antenna_drc.rpt"}]
set rounds [expr {[env_var_exists_and_non_empty VDEC_CLEAR_ROUNDS] ? $::env(VDEC_CLEAR_ROUNDS) : 3}]
load_design $clear_in 5_route.sdc
set block [ord::get_db_block]

# The violations of a router report: their count and their boxes, widened
proc ::vdec_report_boxes {report margin} {
  if {![file exists $report]} { utl::error FLW 870 "No router report $report" }
  set boxes {}
  set violations 0
  set fh [open $report r]
  while {[gets $fh line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations; continue }
    if {![string match "*bbox = *" $line]} continue
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line all x0 y0 x1 y1]} {
      close $fh
      utl::error FLW 871 "Unread box in router report $report: $line"
    }
    lappend boxes [list [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
      [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
  }
  close $fh
  if {[llength $boxes] != $violations} {
    utl::error FLW 877 "Router report $report: $violations violations but [llength $boxes] boxes"
  }
  return [list $violations $boxes]
}

# Signal nets whose guides cross any of the boxes
proc ::vdec_nets_in_boxes {boxes} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      set hit 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$g xMax] >= $x0 && [$g xMin] <= $x1 && [$g yMax] >= $y0 && [$g yMin] <= $y1} { set hit 1; break }
      }
      if {$hit} { lappend nets $net; break }
    }
  }
  return $nets
}

set margin [expr {[env_var_exists_and_non_empty VDEC_CLEAR_MARGIN] ? $::env(VDEC_CLEAR_MARGIN) : 15}]
set drt_args [list -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set round 0
while {$round < $rounds} {
  lassign [::vdec_report_boxes $report $margin] violations boxes
  if {$violations == 0} break
  set nets [::vdec_nets_in_boxes $boxes]
  if {[llength $nets] == 0} {
    utl::warn FLW 873 "No signal net's guides cross the violations of $report; nothing to route again"
    break
  }
  incr round
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 874 "Clearing round $round: $violations violations, wires of [llength $nets] nets taken away"
  set report $::env(REPORTS_DIR)/5_route_clear_drc_$round.rpt
  detailed_route -output_drc $report {*}$drt_args
}
lassign [::vdec_report_boxes $report $margin] violations boxes
utl::info FLW 875 "After $round clearing rounds: $violations router violations"
orfs_write_db $::env(RESULTS_DIR)/5_route_clear_drt.odb
check_antennas -report_file $::env(REPORTS_DIR)/route_clear_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
