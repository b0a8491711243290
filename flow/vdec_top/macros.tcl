# Top macro placement
set west_zone $::env(VDEC_WEST_ZONE)
set back_gap 1.92
set site_width 0.48

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

proc macros_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 731 "Expected $count of $master_name, found [llength $found]"
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Precinct column
# Four facing pairs, half A above half B, bank 0 at the north end. The
# column spans the core's height and its channels take all that is left of
# it: each channel carries the pins of two macros (354 nets with the read
# data), and at 70 um their mouths had about 270 tracks across
# (global route at 70 um: 68,683 overflows over the column).
set banks [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist 8]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set row_height 3.78
set channel [expr {floor(($core_height - 8 * $bank_height - 3 * $back_gap) / 4.0 / $row_height) * $row_height}]
set column_height [expr {8 * $bank_height + 4 * $channel + 3 * $back_gap}]
set column_left [snap [expr {$core_left + $west_zone}] $site_width]
set y [expr {$core_bottom + ($core_height - $column_height) / 2.0}]
utl::info FLW 733 "Precinct column: channels of $channel um, column $column_height um high"
foreach {lower upper} [lreverse $banks] {
  put $lower $column_left $y MX
  set y [expr {$y + $bank_height + $channel}]
  put $upper $column_left $y R0
  set y [expr {$y + $bank_height + $back_gap}]
}

# Bank channel fences
# Each channel holds only its pair's two macro wrappers (request and capture
# flops and the mask mux). In the open
# channels the placer spread the arbiters and read muxes over all four, and
# their nets crossed the macros between channels, where no layer below
# Metal5 runs north-south (21,038 vertical overflows at the fifth round).
source [file join [file dirname [info script]] .. scripts fences.tcl]
foreach {lower upper} [lreverse $banks] {
  if {![regexp {g_pair\\?\[(\d)\\?\]} [$lower getName] -> pair]} {
    utl::error FLW 734 "No bank pair in [$lower getName]"
  }
  set pattern [format {^u_pbuf/g_pair\\?\[%d\\?\]\.u_pair/u_sram_[ab]/} $pair]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  # The fence ends on whole sites inside the macros' edges, since a cell
  # on the site that straddles the edge fails the region check
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set fence_left [expr {ceil([ord::dbu_to_microns [$lower_box xMin]] / $site_width - 1e-6) * $site_width}]
  set fence_right [expr {floor([ord::dbu_to_microns [$lower_box xMax]] / $site_width + 1e-6) * $site_width}]
  vdec_fence channel_$pair [list $fence_left [ord::dbu_to_microns [$lower_box yMax]] \
    $fence_right [ord::dbu_to_microns [$upper_box yMin]]] $members
}

# Codestream FIFO pair, south-west corner
# A facing pair across a 100 um channel, 40 um off the west edge so that the
# channel has two mouths and the codestream pins feed the west one. At
# mid-height the pair walled the west zone from 70 to 773 um, and the nets
# between its north and south halves overflowed over it (7,675 at the fifth
# round), so it sits in a corner.
set fifos [macros_of $block RM_IHPSG13_2P_256x32_c2_bm_bist 2]
lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
set fifo_channel 100.0
set fifo_left [snap [expr {$core_left + 40.0}] $site_width]
put [lindex $fifos 1] $fifo_left $core_bottom MX
put [lindex $fifos 0] $fifo_left [expr {$core_bottom + $fifo_height + $fifo_channel}] R0

# Count store, north-west corner, pins facing south to the unpacker
set store [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist 1]
lassign [size_of [lindex $store 0]] store_width store_height
put [lindex $store 0] $core_left [expr {$core_bottom + $core_height - $store_height}] R0

# Partition in the south-east corner
# The strip between the column and the partition holds the buffer's queues
# and arbiters, next to the partition's client pins and the channels' east
# mouths. With the partition against the column, every client net had to go
# round its north end.
set partition [macros_of $block vdec_idwt 1]
lassign [size_of [lindex $partition 0]] partition_width partition_height
put [lindex $partition 0] [snap [expr {$core_right - $partition_width}] $site_width] $core_bottom R0
