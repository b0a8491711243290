# Global route of the placed design without its clock tree
# A floorplan is judged here, well before the tree is built. The overflow
# report of every fifth round is reports/probe_congestion<tag>-N.rpt.
#
# VDEC_PROBE_TAG names the reports of one probe among several. With
# VDEC_CORNER_CLEAR (x1 y1 x2 y2 in um) the standard cells in that box are
# moved out of it first (flow/scripts/corner_clear.tcl). With
# VDEC_PROBE_BOX (x1 y1 x2 y2 in um) the overflow of the final report's
# gcells inside that box is summed and printed beside the total.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {[env_var_exists_and_non_empty VDEC_CORNER_CLEAR]} {
  source [file join [file dirname [info script]] corner_clear.tcl]
  ::vdec_corner_clear $::env(VDEC_CORNER_CLEAR)
}
set tag [expr {[env_var_exists_and_non_empty VDEC_PROBE_TAG] ? "_$::env(VDEC_PROBE_TAG)" : ""}]
set report $::env(REPORTS_DIR)/probe_congestion$tag.rpt
pin_access
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $report

if {[env_var_exists_and_non_empty VDEC_PROBE_BOX]} {
  lassign $::env(VDEC_PROBE_BOX) x1 y1 x2 y2
  if {![file exists $report]} { utl::error FLW 899 "No congestion report $report" }
  set total 0
  set inside 0
  set gcells 0
  set overflow ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> overflow]} continue
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> ax ay bx by]} {
      if {$overflow eq ""} { utl::error FLW 900 "Congestion report line without overflow: $line" }
      incr total $overflow
      incr gcells
      if {$ax < $x2 && $bx > $x1 && $ay < $y2 && $by > $y1} { incr inside $overflow }
      set overflow ""
    }
  }
  close $channel
  utl::info FLW 901 "Probe$tag: $gcells congested gcells, overflow $total in the report, $inside of it in $x1 $y1 $x2 $y2"
}
