# Antenna repair after the ECO's detailed route, in a session of its own
#
# Reads the ECO's router database (5_4_eco_drt.odb, or VDEC_ECO_ANTENNA_IN)
# and runs the flow's repair-and-route loop on it: diodes where the check
# finds a net over the ratio, then the detailed router on what changed, up to
# VDEC_ECO_ANTENNA_ROUNDS rounds (5), with the tool's repair or the flow's
# own diodes (VDEC_ANTENNA_DIODES). In the ECO's own session the repair
# rerouted globally on the ECO's congested global route and the router
# stopped (DRT-0352, partition ECO run record); loaded afresh, the router
# works from the guides stored with the database. Then the fillers go back
# and 5_route.odb is written for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
set ant_in [expr {[info exists ::env(VDEC_ECO_ANTENNA_IN)] ? $::env(VDEC_ECO_ANTENNA_IN) : "5_4_eco_drt.odb"}]
load_design $ant_in 5_route.sdc
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] eco_diodes.tcl]
set block [ord::get_db_block]

set rounds [expr {[info exists ::env(VDEC_ECO_ANTENNA_ROUNDS)] ? $::env(VDEC_ECO_ANTENNA_ROUNDS) : 5}]
# VDEC_ANTENNA_DIODES = own: the flow's own diode placement
# (flow/scripts/own_diodes.tcl) in place of repair_antennas, which stops
# the tool at the top
set own [expr {[info exists ::env(VDEC_ANTENNA_DIODES)] && $::env(VDEC_ANTENNA_DIODES) eq "own"}]
if {$own} { source [file join [file dirname [info script]] own_diodes.tcl] }
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_antenna_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log
set round 0
while {[check_antennas] && $round < $rounds} {
  incr round
  utl::info FLW 790 "ECO antenna round $round"
  # The repair legalizes its diodes itself, outside the wrapper that joins
  # cells to their fences, so exclusive fences admit other cells during it
  # and take in the diodes that stand inside them afterwards (as in eco.tcl)
  set fence_regions {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      $region setRegionType INCLUSIVE
      lappend fence_regions $region
    }
  }
  if {$own} {
    foreach region $fence_regions { $region setRegionType EXCLUSIVE }
    set report $::env(REPORTS_DIR)/eco_antennas_round_$round.log
    check_antennas -report_file $report
    set repaired [expr {[::vdec_own_diodes $report] > 0}]
  } else {
    set repaired [repair_antennas]
    foreach region $fence_regions { $region setRegionType EXCLUSIVE }
    if {[llength $fence_regions] > 0} { ::vdec_join_fences }
  }
  if {!$repaired} {
    utl::warn FLW 791 "ECO antenna round $round inserted no diode"
    break
  }
  detailed_route {*}$drt_args
}
::vdec_drop_illegal_diodes $::env(REPORTS_DIR)/eco_antenna_placement.json
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_antenna_drt.odb
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
