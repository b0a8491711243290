# Standard cells moved out of a box (x1 y1 x2 y2 in um): a placement
# blockage over the box, every other placed cell locked, the legalizer, then
# the blockage taken away. Returns the cells that moved; a cell left in the
# box stops the step.
proc ::vdec_corner_clear {box} {
  set block [ord::get_db_block]
  lassign $box cx1 cy1 cx2 cy2
  set kx1 [ord::microns_to_dbu $cx1]
  set ky1 [ord::microns_to_dbu $cy1]
  set kx2 [ord::microns_to_dbu $cx2]
  set ky2 [ord::microns_to_dbu $cy2]
  set inside {apply {{inst kx1 ky1 kx2 ky2} {
    set b [$inst getBBox]
    expr {[$b xMin] < $kx2 && [$b xMax] > $kx1 && [$b yMin] < $ky2 && [$b yMax] > $ky1}
  }}}
  set movers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
    if {[{*}$inside $inst $kx1 $ky1 $kx2 $ky2]} { lappend movers $inst }
  }
  set keepout [odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  odb::dbBlockage_destroy $keepout
  set left 0
  foreach inst $movers {
    if {[{*}$inside $inst $kx1 $ky1 $kx2 $ky2]} { incr left }
  }
  utl::info FLW 894 "Cells moved out of $cx1 $cy1 $cx2 $cy2: [llength $movers], $left still in it"
  if {$left > 0} { utl::error FLW 897 "$left cells stayed in the cleared box" }
  return $movers
}
