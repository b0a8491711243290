# Repeaters on long clock nets
# The top's tree left some level-8 buffers up to 1,150 um from the registers
# and leaf buffers they drive (clknet_8_128_0 to _131_0, driven from
# y = 1,327 um into a bank wrapper at y = 240 to 345 um), and the registers
# hung directly on those nets saw a clock slew of 1.1 ns at the typical
# corner (limit 0.15 ns). ::vdec_clock_repeaters gives each tree net
# (clknet_*) with two or more loads, whose farthest load lies more than
# MIN_UM from its driver while the loads lie within MIN_UM / 2 of their
# centre, a sg13g2_buf_8 at that centre, which then drives them all, and a
# sg13g2_buf_16 half-way when the centre lies more than MIN_UM away. Nets
# whose loads are spread, such as the roots, and nets with a macro among
# their loads are left alone: the macro branches have repeaters of their own
# (macro_clock_attach.tcl). The new cells are placed but not legal: a
# detailed_placement must follow. Returns the nets changed.
proc ::vdec_clock_repeaters {min_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaf_master [$db findMaster sg13g2_buf_8]
  set mid_master [$db findMaster sg13g2_buf_16]
  set min_dbu [ord::microns_to_dbu $min_um]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set loads {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
      }
    }
    if {$driver eq "" || $macro || [llength $loads] < 2 || [llength [$net getBTerms]] > 0} continue
    if {[[[$driver getInst] getMaster] isBlock]} continue
    set dbox [[$driver getInst] getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    set far 0
    set sx 0
    set sy 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set dist [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$dist > $far} { set far $dist }
    }
    if {$far <= $min_dbu} continue
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set spread 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set dist [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
      if {$dist > $spread} { set spread $dist }
    }
    if {2 * $spread > $min_dbu} continue
    lappend candidates [list $net $driver $loads $dx $dy $cx $cy $far]
  }

  set changed {}
  set index 0
  while {[$block findInst clock_repeater_$index] ne "NULL"} { incr index }
  foreach entry $candidates {
    lassign $entry net driver loads dx dy cx cy far
    set name [$net getName]
    set leaf_net [odb::dbNet_create $block clock_repeater_net_$index]
    $leaf_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    set leaf [odb::dbInst_create $block $leaf_master clock_repeater_$index]
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation $cx $cy
    $leaf setPlacementStatus PLACED
    lappend changed $leaf_net
    set centre [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$centre > $min_dbu} {
      set mid_net [odb::dbNet_create $block clock_repeater_feed_$index]
      $mid_net setSigType CLOCK
      set mid [odb::dbInst_create $block $mid_master clock_repeater_mid_$index]
      [$mid findITerm A] connect $net
      [$mid findITerm X] connect $mid_net
      [$leaf findITerm A] connect $mid_net
      $mid setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
      $mid setPlacementStatus PLACED
      lappend changed $mid_net
    } else {
      [$leaf findITerm A] connect $net
    }
    lappend changed $net
    utl::info FLW 790 [format "Clock repeater %d on %s: %d loads, farthest %.0f um, centre %.0f um from the driver" \
      $index $name [llength $loads] [ord::dbu_to_microns $far] [ord::dbu_to_microns $centre]]
    incr index
  }
  utl::info FLW 791 "Clock nets given repeaters: [llength $candidates]"
  return $changed
}
