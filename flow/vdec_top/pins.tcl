# Top pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# The precinct column spans the core's height, so no pin may sit north or
# south of it: its nets could only leave along the die edge
set column_left [expr {$core_left + $::env(VDEC_WEST_ZONE) - 20.0}]
set column_right [expr {$core_left + $::env(VDEC_WEST_ZONE) + 784.48 + 20.0}]

# The partition fills the south-east corner of the core (see macros.tcl), so
# the east pins sit above it and the south pins west of it
set partition_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vdec_idwt"} { set partition_master [$inst getMaster] }
}
if {$partition_master eq ""} {
  utl::error FLW 741 "No vdec_idwt instance for the pin plan"
}
set partition_top [expr {[ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$partition_master getHeight]]}]
set partition_left [expr {[ord::dbu_to_microns [$core xMax]] - [ord::dbu_to_microns [$partition_master getWidth]]}]

set west {}
set clocks {}
set east {}
set axil {}
set bist {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    m_axis_* { lappend east $name }
    s_axil_* { lappend axil $name }
    bist_* { lappend bist $name }
    scan_* { lappend south $name }
    clk - axil_clk { lappend clocks $name }
    default { lappend west $name }
  }
}

# Codestream and resets, level with the FIFO pair's channel in the
# south-west corner (macros.tcl)
set_io_pin_constraint -pin_names $west -region left:10.0-520.0

# Clocks on the east edge just above the partition, so that its clock pin is
# near the port and the top's tree does not reach it 1.4 ns after its own
# registers. axil_clk sits beside clk, since the AXI clock is timed as
# generated from clk with no skew between the ports.
set_io_pin_constraint -pin_names $clocks -region right:[expr {$partition_top + 13.0}]-[expr {$partition_top + 23.0}]

# Pixel stream
set_io_pin_constraint -pin_names $east -region right:[expr {$partition_top + 40.0}]-[expr {$die_height - 10.0}]

# Register slave and BIST, north edge
# The AXI-Lite pins sit between the count store in the north-west corner
# and the column
set store_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set store_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
}
set_io_pin_constraint -pin_names $axil -region top:[expr {$core_left + $store_width + 10.0}]-$column_left
set_io_pin_constraint -pin_names $bist -region top:$column_right-[expr {$die_width - 10.0}]

# Scan ports
set_io_pin_constraint -pin_names $south -region bottom:$column_right-[expr {$partition_left - 20.0}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96
