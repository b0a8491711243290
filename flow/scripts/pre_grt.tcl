# Channel mouths
# Every net of a macro channel leaves it through a 70 um mouth, and at the
# shared adjustments (0.65 on Metal2, 0.5 on Metal3) the router found too few
# tracks there. Metal3 carries the mouths.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2

# Nothing crosses an SRAM below Metal5
# The gaps between the SRAM's Metal2 and Metal4 obstructions look free to
# the global router. The pin edge keeps one cell of 8 um.
set block [ord::get_db_block]
set margin 8.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list [expr {[ord::dbu_to_microns [$box xMin]] + $margin}] [expr {[ord::dbu_to_microns [$box yMin]] + $margin}] \
    [expr {[ord::dbu_to_microns [$box xMax]] - $margin}] [expr {[ord::dbu_to_microns [$box yMax]] - $margin}]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Clock nets on upper layers (VDEC_CLOCK_LAYERS): on Metal2 and Metal3 a
# clock wire has 2.5 and 1.5 ohm a micron, on Metal4 and Metal5 0.63 and
# 0.68. In the partition, tree nets that cross the row-store stack took up
# to 0.96 ns of wire delay at the fast corner on the global route (1 to 2 mm
# round the macros), which gave 871 hold endpoints at the global route.
if {[info exists ::env(VDEC_CLOCK_LAYERS)] && $::env(VDEC_CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(VDEC_CLOCK_LAYERS)
}

# Clock nets without their non-default rule
# With congestion left, the router disables one clock net's rule at a time
# and starts another 30 rounds, which never ended on this block.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Incremental routes keep the overflow too
# The stock stage routes again after power recovery without
# -allow_congestion, and stopped the partition (GRT-0116) on the 186
# overflows left at its upper channel's mouths, which the detailed router
# takes.
rename global_route stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  stock_global_route {*}$args
}

# Legalization inside the stage
# The repair at global route legalizes with a bare detailed_placement, whose
# default reach left 18 of the top's new buffers unplaced (DPL-0036); the
# fences' wrapper gives it VDEC_DPL_ARGS and joins new cells to their fence
# first (flow/scripts/fences.tcl). Without fences or VDEC_DPL_ARGS, as in the
# partition, the call is the stock one.
source [file join [file dirname [info script]] fences.tcl]

# Antenna diodes at the hardened blocks' edges (flow/scripts/block_diodes.tcl),
# where VDEC_BLOCK_DIODES is 1
if {[info exists ::env(VDEC_BLOCK_DIODES)] && $::env(VDEC_BLOCK_DIODES) eq "1"} {
  source [file join [file dirname [info script]] block_diodes.tcl]
  ::vdec_block_diodes
}
