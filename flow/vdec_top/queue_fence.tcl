# Queue fence over the strip (trial, VDEC_QUEUE_FENCE = 1)
# The buffer's write and read queues and arbiters belong in the strip
# between the precinct column and the partition, beside the partition's
# client pins. Placed freely, many of their cells went north of the
# partition, with the bank pairs and the buffer's muxes west of it, and the
# nets between them all pass the partition's north-west corner (149 on the
# rebuilt top, flow/scripts/corner_nets.py). Before global placement an
# inclusive region over the strip takes every cell of those instances, so
# that they stay in it while other cells may share it.
#
# Off: on the rebuilt top's floorplan the nets past the corner rose from
# 149 to 192 on the fenced global placement (the queues' nets to the bank
# pairs and the formatter north of the partition), and the legalizer left
# 54 of the resizer's buffers unplaced (rebuilt top final run record).
proc vdec_queue_fence {} {
  set block [ord::get_db_block]
  lassign [vdec_strip_screen_box $block] x0 y0 x1 y1
  set region [odb::dbRegion_create $block queue_fence]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region queue_fence]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {![regexp {^u_pbuf/g_(write_queue|read_queue|arb)\\?\[} [$inst getName]]} continue
    $group addInst $inst
    incr count
  }
  if {$count == 0} { utl::error FLW 741 "Queue fence: no queue or arbiter cell found" }
  utl::info FLW 742 [format "Queue fence: %d cells in (%.2f %.2f) to (%.2f %.2f) um" $count \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
