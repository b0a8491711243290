# Screen over the strip between the precinct column and the partition
#
# The buffer's queues, arbiters and read muxes sit in this strip, between
# the channels' east mouths and the partition's client pins, and every
# client net crosses it too. Placed for wire length at the flow's density,
# the strip filled to 60 to 90% of its area (3_place bins of 50 um), and
# the global route's overflow and the detailed router's last violations lay
# over it (top congestion run record). Before global placement, fixed
# sg13g2_fill_8 cells take VDEC_STRIP_SCREEN (a fraction) of the strip's
# sites, spread evenly, so that the placer leaves that share of the strip
# free; after it they are deleted again and the cells legalize into the
# whole strip.
#
# A soft blockage with a maximum density would do the same for the top
# level, but global placement also counts the blockage against each channel
# fence's region and diverged there (GPL-0305, negative utilization).
#
# PRE_GLOBAL_PLACE_TCL sources this file to insert the screen;
# POST_GLOBAL_PLACE_TCL calls vdec_strip_screen_remove.

proc vdec_strip_screen_box {block} {
  set column_right {}
  set partition_box {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "vdec_idwt"} {
      set partition_box $box
    } elseif {[$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      set right [$box xMax]
      if {$column_right eq "" || $right > $column_right} { set column_right $right }
    }
  }
  if {$column_right eq "" || $partition_box eq ""} {
    utl::error FLW 736 "Strip screen: no precinct column or partition found"
  }
  set core [$block getCoreArea]
  return [list $column_right [$core yMin] [$partition_box xMin] [$partition_box yMax]]
}

proc vdec_strip_screen_insert {fraction} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_fill_8]
  if {$master eq "NULL"} { utl::error FLW 737 "Strip screen: no sg13g2_fill_8" }
  if {$fraction <= 0.0 || $fraction >= 1.0} {
    utl::error FLW 738 "Strip screen: VDEC_STRIP_SCREEN $fraction is not a fraction"
  }
  lassign [vdec_strip_screen_box $block] x0 y0 x1 y1
  set width [$master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  # One cell per pitch, the pitch a whole number of sites
  set pitch [expr {int(ceil($width / $fraction / $site_width)) * $site_width}]
  set count 0
  set row_index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    set left [expr {max([$box xMin], $x0)}]
    set right [expr {min([$box xMax], $x1)}]
    if {$right - $left < $pitch} continue
    set origin [$row getOrigin]
    set row_x [lindex $origin 0]
    # Start on a site, staggered by half a pitch on every other row
    set start [expr {$row_x + int(ceil(double($left - $row_x) / $site_width)) * $site_width}]
    if {$row_index % 2} {
      set start [expr {$start + int($pitch / 2 / $site_width) * $site_width}]
    }
    incr row_index
    for {set x $start} {$x + $width <= $right} {incr x $pitch} {
      set inst [odb::dbInst_create $block $master "vdec_strip_screen_$count"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  set screened [expr {double($count) * $width * [$master getHeight]}]
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  utl::info FLW 739 [format "Strip screen: %d cells over (%.2f %.2f) to (%.2f %.2f) um, %.1f%% of the strip" \
    $count [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [expr {100.0 * $screened / $area}]]
}

proc vdec_strip_screen_remove {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "vdec_strip_screen_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  utl::info FLW 740 "Strip screen: $count cells removed"
}

if {![info exists ::vdec_strip_screen_remove_only] && [env_var_exists_and_non_empty VDEC_STRIP_SCREEN]} {
  vdec_strip_screen_insert $::env(VDEC_STRIP_SCREEN)
}
if {![info exists ::vdec_strip_screen_remove_only] && [env_var_equals VDEC_QUEUE_FENCE 1]} {
  source [file join [file dirname [info script]] queue_fence.tcl]
  vdec_queue_fence
}
