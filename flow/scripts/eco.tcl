# Timing and transition ECO on the routed database
#
# Reads the router's database (5_3_fillcell.odb) with the level's own SDC,
# extracts it with the platform's extraction rules, repairs transition and
# capacitance, then setup (sizing first) and hold on the extracted
# parasitics, legalizes only the new and changed cells, destroys the wires of
# every net whose pins changed or moved, routes those nets globally and in
# detail, repairs antennas, puts the fillers back and writes 5_route.odb for
# the flow's final stage. The figures before and after are printed as
# "eco before" and "eco after" lines.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_in [expr {[info exists ::env(VDEC_ECO_IN)] ? $::env(VDEC_ECO_IN) : "5_3_fillcell.odb"}]
load_design $eco_in 5_route.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(VDEC_SDC)
if {[env_var_exists_and_non_empty VDEC_FLOW_SDC_EXTRA]} {
  foreach sdc $::env(VDEC_FLOW_SDC_EXTRA) { source $sdc }
}
# The B stepping's constraints go on top of A's
if {[env_var_exists_and_non_empty VDEC_SDC_EXTRA]} {
  foreach sdc $::env(VDEC_SDC_EXTRA) { source $sdc }
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

source [file join [file dirname [info script]] fences.tcl]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Each corner reads the extraction with sign-off's capacitance scale
# (VDEC_CAP_SCALE), written into the SPEF's C_UNIT as sign-off does.
# Unscaled, the partition read -1.117 ns where sign-off read -1.824 ns.
proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  write_spef $spef
  eco_read_spef $tag
}

proc eco_read_spef {tag} {
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
    utl::error FLW 783 "No '*C_UNIT 1 PF' line in $spef"
  }
  foreach {corner scale} $::env(VDEC_CAP_SCALE) {
    if {[sta::find_scene $corner] eq "NULL"} continue
    set scaled $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n"]
    close $file
    read_spef -corner $corner $scaled
  }
}

proc eco_figures {tag} {
  # The timer's own figures are in seconds
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns (TNS %.2f), hold %.3f ns, slew violations %d, capacitance violations %d" \
    $tag $setup $tns $hold $slew $cap]
}

# The first extraction runs in a session of its own on the same database.
# In this session it would drop the router's patch wires from every net,
# and the nets whose wires the ECO keeps would then reach the router with
# minimum-area errors.
proc eco_extract_apart {tag odb} {
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  set script $::env(RESULTS_DIR)/eco_extract_$tag.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  file delete -force $spef
  if {[catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/5_4_eco_extract_$tag.log} message]} {
    utl::error FLW 831 "ECO extraction of $odb failed: $message (log 5_4_eco_extract_$tag.log)"
  }
  if {![file exists $spef]} {
    utl::error FLW 832 "ECO extraction of $odb wrote no $spef"
  }
  eco_read_spef $tag
}

eco_extract_apart before $::env(RESULTS_DIR)/$eco_in
eco_figures before

# The state of every cell and the pins of every net before the edits,
# fillers aside
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set loc [$inst getLocation]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
set reroute [expr {[info exists ::env(VDEC_ECO_REROUTE)] ? $::env(VDEC_ECO_REROUTE) : "guides"}]
if {$reroute ni {changed kept guides all}} {
  utl::error FLW 784 "Unknown VDEC_ECO_REROUTE $reroute"
}
set reroute_all [expr {$reroute eq "all"}]

# Signal wires go before the incremental global route starts. It counts the
# wires in the database as obstructions, and with them still in place the
# partition's grid kept 70% of its capacity (44% on Metal2), so the nets
# that the ECO touched were sent round the row store's macro stack
# (even_sat[1] from 1,009 to 1,830 um). Every wire is routed again along
# the kept guides anyway.
set destroyed 0
if {$reroute eq "guides"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
if {!$reroute_all} {
  global_route -start_incremental -allow_congestion
}

# A pin swap reroutes a net that keeps its cells, and one such net (the
# same even_sat[1]) carried the worst path after the reroute
set ::env(SKIP_PIN_SWAP) 1

# Repeaters on tree nets that run far to a cluster of loads
# (flow/scripts/clock_repeaters.tcl), where VDEC_ECO_CLOCK_REPEATERS gives
# the distance in microns; the new cells are legalized with the others
if {[env_var_exists_and_non_empty VDEC_ECO_CLOCK_REPEATERS]} {
  source [file join [file dirname [info script]] clock_repeaters.tcl]
  ::vdec_clock_repeaters $::env(VDEC_ECO_CLOCK_REPEATERS)
}

repair_design_helper

# New nets have no extracted parasitics, so repair_design sized their
# drivers for no wire at all (a sg13g2_buf_1 on 480 fF after the route).
# They are sized again on placement estimates before the extraction is read
# back for the timing repair.
estimate_parasitics -placement
repair_design_helper
eco_read_spef before
eco_figures sized

# Setup in the level's passes, as after the tree (flow/scripts/setup_passes.tcl).
# VDEC_ECO_SCOPE = hold leaves setup alone, so that only transition,
# capacitance and hold cells are added, which keeps the touched nets few.
set scope [expr {[info exists ::env(VDEC_ECO_SCOPE)] ? $::env(VDEC_ECO_SCOPE) : "all"}]
if {$scope ni {all hold}} {
  utl::error FLW 782 "Unknown VDEC_ECO_SCOPE $scope"
}
if {$scope eq "all"} {
  # Buffer removal merges two routed nets, and the incremental global route
  # then found no segment at the merged net's pin and stopped the ECO
  # (GRT-0703, after five removals on the partition)
  set ::env(SKIP_BUFFER_REMOVAL) 1
  # VDEC_ECO_SETUP_PASSES, where a level gives it, else the passes after
  # the tree (VDEC_SETUP_PASSES)
  if {[info exists ::env(VDEC_ECO_SETUP_PASSES)]} {
    set passes $::env(VDEC_ECO_SETUP_PASSES)
  } else {
    set passes [expr {[info exists ::env(VDEC_SETUP_PASSES)] ? $::env(VDEC_SETUP_PASSES) : "sizing buffering sizing"}]
  }
  source [file join [file dirname [info script]] setup_passes.tcl]
  ::vdec_setup_passes $passes {}
}
repair_timing_helper -hold
eco_figures repaired

# Legalize the new and resized cells. Where only the changed nets are
# routed again, every other cell is locked so that its wires stay valid.
# Where every wire is routed again (guides, all), the legalizer may move
# neighbours too: locked, the top's new buffers were moved up to 600 um
# (76,110 um for 1,283 cells) from crowded spots. VDEC_ECO_LOCK = 1 locks
# them in every mode, as the B stepping's moved-cell budget asks.
set lock_unchanged [expr {[info exists ::env(VDEC_ECO_LOCK)] && $::env(VDEC_ECO_LOCK)}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {$reroute in {changed kept} || $lock_unchanged} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
if {[info exists ::env(VDEC_DPL_ARGS)]} {
  detailed_placement {*}$::env(VDEC_DPL_ARGS)
} else {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires. A pin swap or a
# buffer keeps every cell in place but changes a net's pins, and the router
# stopped on the old wire (DRT-1010), so the pins are compared as well.
set dirty [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set loc [$inst getLocation]
  set now [list [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
# Wires to off-grid pins (the level's ports and the SRAM pins) come back
# from the database as slightly slanted segments, which the router rejects
# when it reads them (DRT-1010 on 29 such nets), so those nets are routed
# again too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set offgrid [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set offgrid 1 }
  }
  if {$offgrid} { dict set dirty [$net getName] $net }
}

# Where only the changed nets are routed again, the nets of every cell
# within VDEC_ECO_NEIGHBOURS um of a new or moved cell go too. The new
# cells' pins were left under kept Metal2 wires of their neighbours, and the
# router ended at the same 161 shorts however often the nets that its report
# named were routed again (changed-nets ECO run record).
proc eco_nets_near {boxes reach} {
  set block [ord::get_db_block]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $reach}]; set y0 [expr {$y0 - $reach}]
    set x1 [expr {$x1 + $reach}]; set y1 [expr {$y1 + $reach}]
    # a bin lower, for cells that start in the bin before the box
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend grid $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set key [expr {[$b xMin] / $bin}],[expr {[$b yMin] / $bin}]
    if {![dict exists $grid $key]} continue
    foreach box [dict get $grid $key] {
      lassign $box x0 y0 x1 y1
      if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  return $nets
}
set neighbours [expr {[env_var_exists_and_non_empty VDEC_ECO_NEIGHBOURS] ? $::env(VDEC_ECO_NEIGHBOURS) : 0}]
set neighbour_reach [expr {round($neighbours * [$block getDbUnitsPerMicron])}]
if {$reroute eq "changed" && $neighbours > 0} {
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set loc [$inst getLocation]
    set now [list [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set b [$inst getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set near [eco_nets_near $boxes $neighbour_reach]
  utl::info FLW 836 "ECO: [dict size $near] nets of cells within $neighbours um of [llength $boxes] new or moved cells routed again"
  set dirty [dict merge $dirty $near]
}

set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
# The detailed router routes every net that has a guide, and the
# incremental global route leaves one on every net. Kept wires failed both
# ways on the partition: with their guides the router's first pass ended with
# 515,609 violations, and with the guides cleared (VDEC_ECO_REROUTE =
# changed) it still reached 139,192 by 30% of it. A new global route for
# every net (all) changed the parasitics enough to undo the repair. So by
# default (guides) every signal wire is destroyed and the router follows the
# guides of the incremental global route, where untouched nets keep their
# old global routes (partition ECO run record). At the top that reroute of
# 75,171 nets began with 102,824 violations, twice the flow's own route, and
# would not have ended within a session; kept lets untouched cells and
# wires stay, destroys only the wires of the changed nets and leaves every
# guide as the incremental global route wrote it (top ECO run record).
if {$reroute ni {changed kept}} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco edits: [llength $changed] cells new or resized, $removed removed, wires of $destroyed nets destroyed"

# Nets that keep their wires lose their guides, so that the router leaves
# them alone, and their guides are kept aside for the rounds after the route
set ::eco_saved_guides [dict create]
proc eco_keep_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::eco_saved_guides [$net getName] $boxes
    $net clearGuides
  }
}

if {$reroute_all} {
  set grt_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : "-allow_congestion"}]
  global_route {*}$grt_args
} else {
  global_route -end_incremental -allow_congestion
  if {$reroute eq "changed"} { eco_keep_wires }
}

# Antennas are repaired on the global route only. A repair after the
# detailed route reroutes globally, and on the partition the router then
# refused the new guides as congested (DRT-0352), which lost the whole ECO.
# What is left after the detailed route is reported, not repaired.
if {![info exists ::env(VDEC_ECO_ANTENNAS)] || $::env(VDEC_ECO_ANTENNAS)} {
  # The repair legalizes its diodes itself, outside the Tcl legalizer that
  # joins cells to their fences, so a diode beside a fenced cell had no
  # place to go and the repair stopped (DPL-0036 on five diodes at the top).
  # The fences admit other cells during the repair, and take in the diodes
  # that stand inside them afterwards.
  set fence_regions {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      $region setRegionType INCLUSIVE
      lappend fence_regions $region
    }
  }
  if {[catch {repair_antennas -iterations 5} message]} {
    utl::warn FLW 781 "ECO antenna repair on the global route stopped: $message"
  }
  foreach region $fence_regions { $region setRegionType EXCLUSIVE }
  if {[llength $fence_regions] > 0} { ::vdec_join_fences }
  # A report on the global route only; the check that counts follows the
  # detailed route below. After the repair had put in 67 diodes and jumpers
  # on the partition's unchained route, the check stopped the whole ECO with
  # ANT-0008 (no detailed or global routing found; rebuffer-chain run
  # record), so a stop here is written into the report and the log instead.
  if {[catch {check_antennas -report_file $::env(REPORTS_DIR)/eco_grt_antennas.log} message]} {
    utl::warn FLW 830 "antenna check on the ECO's global route could not run: $message"
    set report [open $::env(REPORTS_DIR)/eco_grt_antennas.log a]
    puts $report "NOT RUN: antenna check on the ECO's global route stopped: $message"
    close $report
  }
}

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
# Among kept wires the router settles within a few passes (on the partition
# 8,712, 784, 605, 222, 179, 169, 168 and 162 violations), and what is left
# needs the rounds below, so VDEC_ECO_ROUTE_PASSES can bound each route
if {[env_var_exists_and_non_empty VDEC_ECO_ROUTE_PASSES]} {
  lappend drt_args -droute_end_iter $::env(VDEC_ECO_ROUTE_PASSES)
} elseif {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args

# A kept wire that a new route runs into stays as it is, since it has no
# guide, and the router left 162 violations on the partition that way, most
# of them Metal2 shorts. Each round takes the nets that the router's report
# names, destroys their wires, gives back their guides and routes again.
proc eco_report_nets {report} {
  set names {}
  if {![file exists $report]} { return $names }
  set file [open $report]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      continue
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    # The report escapes brackets and slashes in names (wa_entry\[42\]),
    # and the database may hold either form
    foreach source [split [string trim $sources] " "] {
      if {![regsub {^net:} $source {} name]} continue
      foreach form [list $name [string map {\\ {}} $name]] {
        if {[[ord::get_db_block] findNet $form] ne "NULL" && $form ni $names} { lappend names $form }
      }
    }
  }
  close $file
  # and the nets of the cells round each violation
  if {$::neighbour_reach > 0 && [llength $boxes] > 0} {
    foreach name [dict keys [eco_nets_near $boxes $::neighbour_reach]] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}
set rip_rounds [expr {[info exists ::env(VDEC_ECO_RIP_ROUNDS)] ? $::env(VDEC_ECO_RIP_ROUNDS) : 3}]
if {$reroute eq "changed"} {
  for {set round 1} {$round <= $rip_rounds} {incr round} {
    # The nets routed in the last round keep their wires too from now on
    eco_keep_wires
    set ripped 0
    foreach name [eco_report_nets $::env(REPORTS_DIR)/5_eco_drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $::eco_saved_guides $name]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      foreach box [dict get $::eco_saved_guides $name] {
        lassign $box layer via_layer congested x0 y0 x1 y1
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $via_layer $rect $congested
      }
      dict unset ::eco_saved_guides $name
      incr ripped
    }
    utl::info FLW 834 "ECO route round $round: wires of $ripped kept nets destroyed and routed again"
    if {$ripped == 0} {
      set violations 0
      if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
        set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
      }
      if {$violations > 0} {
        utl::warn FLW 835 "ECO route: $violations violations left, none on a kept net that the report names"
      }
      break
    }
    detailed_route {*}$drt_args
  }
}
# Diodes that the antenna repair left on top of other cells go, so that the
# router's database is legal (flow/scripts/eco_diodes.tcl)
source [file join [file dirname [info script]] eco_diodes.tcl]
::vdec_drop_illegal_diodes $::env(REPORTS_DIR)/eco_placement.json
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_drt.odb
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's
# patch wires: the partition's ECO written after it had 27,031 Metal2 area
# errors (M2.d) at sign-off where the router had reported none
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract after
eco_figures after
