# Antenna diodes at the hardened blocks' edges, before the global route
# The partition's abstract LEF has no antenna values: check_antennas sees
# neither the gates behind the partition's input pins nor that its output
# drivers join a net only at the pin's own layer, so those nets can break
# the rule in the GDS while the check passes. The SRAMs' LEFs have antenna
# values, but their own wire takes up to 41% of the limit and the repair can
# leave some of their nets. ::vdec_block_diodes therefore puts one
# sg13g2_antennanp on the net of each signal input of every block (SRAM or
# partition), just outside the block's halo beside the pin, and, for each
# block named in VDEC_BLOCK_DIODE_DRIVERS, one beside each standard cell
# that a signal output of the block drives. Clock nets and the clock pins
# named in VDEC_BLOCK_DIODE_CLOCKS (the LEFs call them signal pins) are left
# out, since the tree's buffers drive them from Metal1 close by, as are the
# sinks that are blocks themselves, whose input diode covers them. Every
# other cell is locked while the legalizer finds the diodes their sites, so
# the placement and the tree stay as they are; a diode that finds no site
# is removed and named. Returns the number placed.
#
# With mend set (::vdec_block_diodes_mend, after the global route's
# repairs), an input whose net has a diode already gets no other, and a
# sink gets none where its net has a diode within 20 um of it, so that
# diodes go only where a repair's cell took the pin onto a net of its own.
source [file join [file dirname [info script]] eco_diodes.tcl]

proc ::vdec_block_diode_place {diode x y} {
  # Clamped into the core so that the legalizer starts from a site row
  set core [[ord::get_db_block] getCoreArea]
  set width [[$diode getMaster] getWidth]
  set height [[$diode getMaster] getHeight]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Whether the net has a diode within reach um of the box (any, without reach)
proc ::vdec_net_has_diode {net master {box ""} {reach 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $master} continue
    if {$box eq ""} { return 1 }
    set diode [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - [$diode xMax], [$diode xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$diode yMax], [$diode yMin] - [$box yMax]))}]
    if {[ord::dbu_to_microns [expr {$dx + $dy}]] <= $reach} { return 1 }
  }
  return 0
}

proc ::vdec_block_diodes {{mend 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { utl::error FLW 860 "No sg13g2_antennanp in the libraries" }
  set width [$master getWidth]
  set height [$master getHeight]
  # The macros' halo (VDEC_BLOCK_DIODE_HALO, x and y in um), since the
  # flow does not hand MACRO_PLACE_HALO to the routing stages
  if {![info exists ::env(VDEC_BLOCK_DIODE_HALO)]} {
    utl::error FLW 865 "VDEC_BLOCK_DIODE_HALO is not set"
  }
  lassign [concat $::env(VDEC_BLOCK_DIODE_HALO) $::env(VDEC_BLOCK_DIODE_HALO)] halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  set drivers {}
  if {[info exists ::env(VDEC_BLOCK_DIODE_DRIVERS)]} { set drivers $::env(VDEC_BLOCK_DIODE_DRIVERS) }
  set clocks {}
  if {[info exists ::env(VDEC_BLOCK_DIODE_CLOCKS)]} { set clocks $::env(VDEC_BLOCK_DIODE_CLOCKS) }
  set skipped 0
  set covered 0
  # A database that has block diodes already (a routed one, read again by
  # a post-route step that sources the global route's hook) gets no second
  # set; only the mend adds to them
  if {!$mend} {
    foreach inst [$block getInsts] {
      if {[string match ANTENNA_BLOCK_* [$inst getName]]} {
        utl::info FLW 867 "Block diodes are in the database already ([$inst getName]): none made"
        return 0
      }
    }
  }

  set index 0
  while {[$block findInst ANTENNA_BLOCK_$index] ne "NULL"} { incr index }
  set made {}
  set seen [dict create]
  set inputs 0
  set sinks 0
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {![$inst_master isBlock]} continue
    set box [$inst getBBox]
    set driver_block [expr {[$inst_master getName] in $drivers}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK" || [$mterm getName] in $clocks} {
        incr skipped
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        if {$mend && [::vdec_net_has_diode $net $master]} { incr covered; continue }
        set diode [odb::dbInst_create $block $master ANTENNA_BLOCK_$index]
        incr index
        # Outward from the block's edge that the pin lies on, past the halo
        set pin [$iterm getBBox]
        set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list [expr {$cy - [$box yMin]}] bottom [expr {[$box yMax] - $cy}] top \
          [expr {$cx - [$box xMin]}] left [expr {[$box xMax] - $cx}] right]
        set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        switch $edge {
          bottom { ::vdec_block_diode_place $diode [expr {$cx - $width / 2}] [expr {[$box yMin] - $halo_y - $height}] }
          top    { ::vdec_block_diode_place $diode [expr {$cx - $width / 2}] [expr {[$box yMax] + $halo_y}] }
          left   { ::vdec_block_diode_place $diode [expr {[$box xMin] - $halo_x - $width}] [expr {$cy - $height / 2}] }
          right  { ::vdec_block_diode_place $diode [expr {[$box xMax] + $halo_x}] [expr {$cy - $height / 2}] }
        }
        [$diode findITerm A] connect $net
        lappend made [list [$diode getName] [$diode getLocation] [$inst getName]/[[$iterm getMTerm] getName]]
        incr inputs
      } elseif {$driver_block && [$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {[[$cell getMaster] isBlock] || ![$sink isInputSignal]} continue
          if {[dict exists $seen [$net getName],[$cell getName]]} continue
          dict set seen [$net getName],[$cell getName] 1
          if {$mend && [::vdec_net_has_diode $net $master [$cell getBBox] 20]} { incr covered; continue }
          set diode [odb::dbInst_create $block $master ANTENNA_BLOCK_$index]
          incr index
          set cell_box [$cell getBBox]
          $diode setOrient [$cell getOrient]
          ::vdec_block_diode_place $diode [expr {[$cell_box xMin] - $width}] [$cell_box yMin]
          [$diode findITerm A] connect $net
          if {[$cell getGroup] ne "NULL"} { [$cell getGroup] addInst $diode }
          lappend made [list [$diode getName] [$diode getLocation] [$cell getName]/[[$sink getMTerm] getName]]
          incr sinks
        }
      }
    }
  }
  utl::info FLW 861 "Block diodes made: $inputs beside block inputs, $sinks beside cells that [join $drivers {, }] drive; $skipped clock pins left out, $covered pins whose net has a diode"
  if {[llength $made] == 0} { return 0 }

  # Only the new diodes move
  set new [dict create]
  foreach entry $made { dict set new [lindex $entry 0] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} { utl::warn FLW 862 "Legalization of the block diodes stopped: $message" }
  set dropped [::vdec_drop_illegal_diodes $::env(REPORTS_DIR)/block_diode_placement.json]
  global_connect

  # How far the legalizer took each diode from where it was put down
  set placed 0
  set far 0
  set worst 0
  set worst_name ""
  foreach entry $made {
    lassign $entry name start pin
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      utl::info FLW 863 "Block diode $name for $pin removed: no legal site"
      continue
    }
    incr placed
    lassign [$diode getLocation] x y
    set moved [ord::dbu_to_microns [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]]
    if {$moved > 20} { incr far }
    if {$moved > $worst} { set worst $moved; set worst_name "$name ($pin)" }
  }
  utl::info FLW 864 [format "Block diodes placed: %d of %d; %d moved over 20 um, the farthest %.1f um (%s)" \
    $placed [llength $made] $far $worst $worst_name]
  return $placed
}

# After the global route's repairs: the repair's hold buffers and the hold
# fallback's delay cells go in front of a block's input pin and take the
# pin onto a new net without the diode, which stays at the cell's input,
# and the cell may stand far from the pin until the post-route stage moves
# it. Each such pin gets its diode here, inside an incremental global route.
proc ::vdec_block_diodes_mend {} {
  global_route -start_incremental
  set placed [::vdec_block_diodes 1]
  global_route -end_incremental
  utl::info FLW 866 "Block diodes after the repairs: $placed placed where a repair's cell had taken the pin"
  return $placed
}
