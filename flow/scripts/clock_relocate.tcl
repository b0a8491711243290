# Tree buffers to their loads
# The tree builder places its branch points on the geometry of the sinks'
# region, and where a point falls on a macro it is moved to the macro's
# edge. In the partition the row-store macros fill x = 422 to 1,107 um, and
# the registers in the channels between them were clocked from leaf buffers
# left on the stack's west edge (x = 405 um) or above it (y = 1,157 um):
# 141 tree nets whose loads lay 250 to 830 um from their driver, and 188
# register clock pins at up to 1,120 ps of slew at the typical corner
# (limit 150 ps; u_vlift/u_write_low g_entry[3] entry clock, leaf buffer at
# (406, 1017) driving four registers at (999 to 1066, 839 to 862)).
#
# ::vdec_clock_split first gives a tree net with a register and no macro
# among its loads, whose loads spread over more
# than SPREAD_UM from their centre a second buffer of the same kind on the
# same input net, with the loads split in two along the wider side at the
# widest gap, until each part lies within SPREAD_UM or has one load (at
# most ROUNDS splits a net). Each path keeps its number of buffers.
#
# ::vdec_clock_relocate moves each tree buffer (clkbuf_*) whose loads lie
# within SPREAD_UM of their centre, and whose centre lies more than
# MIN_UM from the buffer, to that centre. Leaf nets go first, then their
# parents on the leaves' new places, for LEVELS rounds. The number of
# buffers on every path stays as the tree builder made it: the long wire
# moves from below the buffer to above it. Nets with a macro, a port or a
# non-buffer driver are left alone. The moved cells are placed but not
# legal: a detailed_placement must follow. Returns the buffers moved.
proc ::vdec_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc ::vdec_clock_centre {loads} {
  set sx 0
  set sy 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  set spread 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$d > $spread} { set spread $d }
  }
  return [list $cx $cy $spread]
}

proc ::vdec_clock_split {spread_um rounds} {
  set block [ord::get_db_block]
  set spread_dbu [ord::microns_to_dbu $spread_um]
  set index 0
  while {[$block findInst clock_split_$index] ne "NULL"} { incr index }
  set made 0
  for {set round 0} {$round < $rounds} {incr round} {
    set work {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] && ![string match clock_split_* [$inst getName]]} continue
      set out [$inst findITerm X]
      set in [$inst findITerm A]
      if {$out eq "NULL" || $in eq "NULL"} continue
      set net [$out getNet]
      if {$net eq "NULL" || [$in getNet] eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads [::vdec_clock_loads $net]
      if {[llength $loads] < 2} continue
      # Nets with a register among their loads: the tree's upper nets run
      # to branches that lie apart by design.
      set leaf 0
      set macro 0
      foreach iterm $loads {
        set i [$iterm getInst]
        if {[[$i getMaster] isBlock]} { set macro 1 }
        if {![string match clkbuf_* [$i getName]] && ![string match clock_split_* [$i getName]]} { set leaf 1 }
      }
      if {!$leaf || $macro} continue
      if {[lindex [::vdec_clock_centre $loads] 2] <= $spread_dbu} continue
      # The clone loads the parent net: Liberty's fanout limit of 8 holds
      # there too (the trial partition had two parent nets at 10)
      set parent_loads [llength [::vdec_clock_loads [$in getNet]]]
      if {$parent_loads >= 8} continue
      lappend work [list $inst $net $loads]
    }
    foreach entry $work {
      lassign $entry inst net loads
      # Split along the wider side of the loads' box, at its widest gap.
      set xs {}
      set ys {}
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
        lappend ys [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
      set xs [lsort -integer -index 0 $xs]
      set ys [lsort -integer -index 0 $ys]
      set wx [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
      set wy [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
      set order [expr {$wx >= $wy ? $xs : $ys}]
      set gap -1
      set cut 1
      for {set k 1} {$k < [llength $order]} {incr k} {
        set g [expr {[lindex $order $k 0] - [lindex $order [expr {$k - 1}] 0]}]
        if {$g > $gap} { set gap $g; set cut $k }
      }
      set moving {}
      foreach e [lrange $order $cut end] { lappend moving [lindex $e 1] }
      set master [$inst getMaster]
      set clone [odb::dbInst_create $block $master clock_split_$index]
      set clone_net [odb::dbNet_create $block clock_split_net_$index]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [[$inst findITerm A] getNet]
      [$clone findITerm X] connect $clone_net
      foreach iterm $moving {
        $iterm disconnect
        $iterm connect $clone_net
      }
      foreach {i n} [list $inst $net $clone $clone_net] {
        lassign [::vdec_clock_centre [::vdec_clock_loads $n]] cx cy spread
        $i setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $i setPlacementStatus PLACED
      }
      utl::info FLW 797 [format "Clock leaf %s split (round %d): %d of %d loads to clock_split_%d" \
        [$net getName] $round [llength $moving] [llength $loads] $index]
      incr index
      incr made
    }
  }
  utl::info FLW 798 "Clock leaf buffers added by splits: $made"
  return $made
}

proc ::vdec_clock_relocate {min_um spread_um levels} {
  set block [ord::get_db_block]
  set min_dbu [ord::microns_to_dbu $min_um]
  set spread_dbu [ord::microns_to_dbu $spread_um]
  set moved {}
  for {set level 0} {$level < $levels} {incr level} {
    set count 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] && ![string match clock_split_* [$inst getName]]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set out [$inst findITerm X]
      if {$out eq "NULL"} continue
      set net [$out getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads {}
      set skip 0
      set leafnet 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          if {[$iterm getInst] ne $inst} { set skip 1 }
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { set skip 1 }
        if {[string match clkbuf_* [[$iterm getInst] getName]] || [string match clock_split_* [[$iterm getInst] getName]]} { set leafnet 0 }
        lappend loads $iterm
      }
      if {$skip || [llength $loads] == 0} continue
      # A buffer fed by a clock gate or by the root stays by its driver: a
      # gated tree's first buffer moved away from its sg13g2_slgcp_1 left
      # the gate driving 0.16 pF at 1.02 ns of slew on the partition's
      # global route (run record of the clock relocation).
      set in [$inst findITerm A]
      if {$in eq "NULL" || [$in getNet] eq "NULL"} continue
      set feed [[$in getNet] getFirstOutput]
      if {$feed eq "NULL"} continue
      set feed_name [[$feed getInst] getName]
      if {![string match clkbuf_* $feed_name] && ![string match clock_split_* $feed_name]} continue
      # Round 0 moves the leaf buffers only; later rounds their parents.
      if {$level == 0 && !$leafnet} continue
      if {$level > 0 && $leafnet} continue
      set sx 0
      set sy 0
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
      }
      set cx [expr {$sx / [llength $loads]}]
      set cy [expr {$sy / [llength $loads]}]
      set spread 0
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
        if {$d > $spread} { set spread $d }
      }
      if {$spread > $spread_dbu} continue
      set box [$inst getBBox]
      set bx [expr {([$box xMin] + [$box xMax]) / 2}]
      set by [expr {([$box yMin] + [$box yMax]) / 2}]
      set dist [expr {abs($bx - $cx) + abs($by - $cy)}]
      if {$dist <= $min_dbu} continue
      set master [$inst getMaster]
      $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend moved $inst
      incr count
      utl::info FLW 795 [format "Clock buffer %s (round %d): %d loads within %.0f um, moved %.0f um" \
        [$inst getName] $level [llength $loads] [ord::dbu_to_microns $spread] [ord::dbu_to_microns $dist]]
    }
    utl::info FLW 796 "Clock buffers moved to their loads in round $level: $count"
  }
  return $moved
}

# The level's settings: VDEC_CLOCK_RELOCATE = MIN_UM SPREAD_UM ROUNDS
# [SPLITS, 3] (empty: nothing moves). Splits, moves and legalizes.
proc ::vdec_clock_relocate_run {} {
  if {![info exists ::env(VDEC_CLOCK_RELOCATE)] || [string trim $::env(VDEC_CLOCK_RELOCATE)] eq ""} {
    utl::info FLW 799 "Clock buffers left where the tree builder put them"
    return
  }
  lassign $::env(VDEC_CLOCK_RELOCATE) min_um spread_um rounds splits
  if {$splits eq ""} { set splits 3 }
  ::vdec_clock_split $min_um $splits
  ::vdec_clock_relocate $min_um $spread_um $rounds
  if {[info exists ::env(VDEC_DPL_ARGS)]} {
    detailed_placement {*}$::env(VDEC_DPL_ARGS)
  } else {
    detailed_placement
  }
}
