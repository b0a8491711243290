# Antenna repair on the global route
# Jumpers go first, since they need no site. The diodes that follow are
# legalized by the repair itself, outside the Tcl legalizer that joins cells
# to their fences, so a diode beside a fenced cell had no place to go and
# the repair stopped (DPL-0036 at the top). The fences admit other cells
# while it runs and take in the diodes that stand inside them afterwards.
# On the top's timing-driven placement 97 of 391 diodes of the first round
# still found no site, so a stop of the diode repair is caught, the diodes
# left on top of other cells are removed and listed, and the check after the
# detailed route counts what they leave.
source [file join [file dirname [info script]] eco_diodes.tcl]

proc vdec_grt_antennas {} {
  set block [ord::get_db_block]
  set iterations [expr {[info exists ::env(VDEC_GRT_ANTENNA_ITERATIONS)] ? $::env(VDEC_GRT_ANTENNA_ITERATIONS) : 5}]
  set margin [expr {[info exists ::env(VDEC_GRT_ANTENNA_MARGIN)] ? $::env(VDEC_GRT_ANTENNA_MARGIN) : 20}]
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
  repair_antennas -jumper_only -iterations $iterations -ratio_margin $margin

  set fence_regions {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      $region setRegionType INCLUSIVE
      lappend fence_regions $region
    }
  }
  if {[catch {repair_antennas -diode_only -iterations $iterations -ratio_margin $margin} message]} {
    utl::warn FLW 833 "Diode repair on the global route stopped: $message"
  }
  foreach region $fence_regions { $region setRegionType EXCLUSIVE }
  ::vdec_drop_illegal_diodes $::env(REPORTS_DIR)/grt_antenna_placement.json
  if {[llength $fence_regions] > 0} { ::vdec_join_fences }
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
  estimate_parasitics -global_routing
}

vdec_grt_antennas
