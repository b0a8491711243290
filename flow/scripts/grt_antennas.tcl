# Antenna repair on the global route
# The repair legalizes its diodes itself, outside the Tcl legalizer that
# joins cells to their fences, so a diode beside a fenced cell had no place
# to go and the repair stopped (DPL-0036 at the top). The fences admit
# other cells while it runs and take in the diodes that stand inside them
# afterwards. On the top's timing-driven placement 97 of 391 diodes of the
# first round still found no site, so a stop of the repair is caught, the
# diodes left on top of other cells are removed and listed, and the check
# after the detailed route counts what they leave. A repair that stops can
# also leave the stage without its global route (GRT-0045 after a
# jumper-only pass at the top), so the route is made again where it is gone.
source [file join [file dirname [info script]] eco_diodes.tcl]

proc vdec_grt_antennas {} {
  set block [ord::get_db_block]
  set iterations [expr {[info exists ::env(VDEC_GRT_ANTENNA_ITERATIONS)] ? $::env(VDEC_GRT_ANTENNA_ITERATIONS) : 5}]
  set margin [expr {[info exists ::env(VDEC_GRT_ANTENNA_MARGIN)] ? $::env(VDEC_GRT_ANTENNA_MARGIN) : 20}]
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log

  set fence_regions {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      $region setRegionType INCLUSIVE
      lappend fence_regions $region
    }
  }
  if {[catch {repair_antennas -iterations $iterations -ratio_margin $margin} message]} {
    utl::warn FLW 833 "Antenna repair on the global route stopped: $message"
  }
  foreach region $fence_regions { $region setRegionType EXCLUSIVE }
  ::vdec_drop_illegal_diodes $::env(REPORTS_DIR)/grt_antenna_placement.json
  if {[llength $fence_regions] > 0} { ::vdec_join_fences }
  check_placement -verbose
  if {![grt::have_routes]} {
    utl::warn FLW 836 "No global route after the antenna repair: routing the stage again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
  estimate_parasitics -global_routing
}

vdec_grt_antennas
