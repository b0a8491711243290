# Row-store macro placement
# Channels of 140 um: at 120 um the rebuild after the RTL mends left 150
# global-route overflows in the upper channel and its mouths, and 567
# shorts to the macros' supply shapes after 15 detailed passes; at 140 um
# none (rebuild run record).
set channel 140.0
set back_gap 1.92
set site_width 0.48
set corridor 96.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set row_height 3.78

# The stack starts three rows up, so that the bottom rail does not run into the lower macro.
set y [expr {[ord::dbu_to_microns [$core yMin]] + 3 * $row_height}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 4} {
  utl::error FLW 701 "Expected four row-store macros, found [llength $macros]"
}

# Facing pairs, lower macro in MX. Macros m and m+2 hold the same half of
# the even and odd words, so the read mux and the write data of each half stay
# in one channel: the lower channel takes macros 0 and 2, the upper 1 and 3.
set order {}
foreach entry $macros {
  if {![regexp {g_macro\\?\[(\d)\\?\]} [lindex $entry 0] -> m]} {
    utl::error FLW 702 "No row-store index in [lindex $entry 0]"
  }
  lappend order [list [expr {($m % 2) * 2 + $m / 2}] [lindex $entry 1]]
}
set index 0
foreach entry [lsort -integer -index 0 $order] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set orient [expr {$index % 2 == 0 ? "MX" : "R0"}]
  set x [expr {floor(($core_right - $corridor - $width) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set y [expr {$y + $height + ($index % 2 == 0 ? $channel : $back_gap)}]
  incr index
}

# East corridor
# Nothing crosses the stack below Metal5, so the nets between the two channels
# and the logic north of the stack ran out of tracks on the west side. The
# corridor east of the stack gives them a second way round and the channels a
# second mouth. It holds no cells: with a third of it open to cells, global
# placement put some there that detailed placement could not legalize within
# its reach (DPL-0036).
set stack_right [expr {$x + $width}]
create_blockage -region [list $stack_right [ord::dbu_to_microns [$core yMin]] $core_right $y]
