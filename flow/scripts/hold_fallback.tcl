# Hold endpoints that the global-route stage's repair left
# repair_timing -hold takes a hold buffer back whenever the driver's own slew
# grows by any amount, and on the top's second global-route probe it did so
# in every pass on one scan input (bist_din_q[58]/SCD of a bank wrapper, fed
# by a read-data register that also drives the read path), which stayed
# 0.304 ns short; its capture register's leaf buffer hangs on a tree net the
# global router had taken 550 um round the column (0.72 ns on one wire, top
# global-route repair run record). Each endpoint still short of the hold
# margin here gets a chain of delay cells of its own in front of that one
# pin, placed at the pin, when its setup slack can take the chain at the
# slow corner; the others are listed. Every pin so edited must still have a
# timed path, or the stage stops. Runs as the stage's POST_GLOBAL_ROUTE_TCL, so that the
# incremental route and the fences' legalization (pre_grt.tcl) are at hand;
# the stage sources it inside a procedure, so its settings are global.

set ::vdec_hold_cell [expr {[info exists ::env(VDEC_HOLD_FALLBACK_CELL)] ? $::env(VDEC_HOLD_FALLBACK_CELL) : "sg13g2_dlygate4sd3_1"}]
set ::vdec_hold_rounds [expr {[info exists ::env(VDEC_HOLD_FALLBACK_ROUNDS)] ? $::env(VDEC_HOLD_FALLBACK_ROUNDS) : 2}]
# Only endpoints that fail hold are taken: on the probe, the incremental
# route after chains on three endpoints inside the stage's 30 ps margin
# stopped on a router fault (GRT-0183, heap underflow in the 3D maze route)
set ::vdec_hold_margin [expr {[info exists ::env(VDEC_HOLD_FALLBACK_MARGIN)] ? $::env(VDEC_HOLD_FALLBACK_MARGIN) : 0.0}]
# Hold each delay cell is counted on for at the fast corner (one gave
# 0.300 ns on the probe), and the setup slack it costs at the slow corner
# (0.794 ns there), rounded up
set ::vdec_hold_cell_hold [expr {[info exists ::env(VDEC_HOLD_FALLBACK_HOLD)] ? $::env(VDEC_HOLD_FALLBACK_HOLD) : 0.25}]
set ::vdec_hold_cell_setup [expr {[info exists ::env(VDEC_HOLD_FALLBACK_SETUP)] ? $::env(VDEC_HOLD_FALLBACK_SETUP) : 1.0}]

proc vdec_hold_fallback {} {
  global vdec_hold_cell vdec_hold_rounds vdec_hold_margin vdec_hold_cell_hold vdec_hold_cell_setup
  set lib_cell [get_lib_cells */$vdec_hold_cell]
  if {[llength $lib_cell] == 0} {
    utl::error FLW 800 "Hold fallback: no library cell $vdec_hold_cell"
  }
  set master [[ord::get_db] findMaster $vdec_hold_cell]
  if {$master eq "NULL"} {
    utl::error FLW 806 "Hold fallback: no master $vdec_hold_cell"
  }
  set handled {}
  set inserted 0
  for {set round 1} {$round <= $vdec_hold_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $vdec_hold_margin \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      utl::info FLW 801 "Hold fallback round $round: no endpoint under the margin of $vdec_hold_margin ns"
      break
    }
    # A later search deletes these path ends: take their pins first
    set ends {}
    foreach path $paths {
      lappend ends [list [[$path path] pin] [sta::format_time [$path slack] 3]]
    }
    set todo {}
    set left {}
    foreach end $ends {
      lassign $end pin hold
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        lappend left "$name (port, hold $hold)"
        continue
      }
      set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
      set setup [expr {$setup_path eq "" ? 1e9 : [sta::format_time [$setup_path slack] 3]}]
      # A slack that prints as -0.000 still needs one cell
      set cells [expr {max(1, int(ceil(($vdec_hold_margin - $hold) / $vdec_hold_cell_hold)))}]
      if {$setup < $cells * $vdec_hold_cell_setup} {
        lappend left "$name (hold $hold, setup $setup)"
        continue
      }
      lappend todo [list $pin $name $hold $setup $cells]
    }
    foreach entry $left {
      utl::warn FLW 802 "Hold fallback round $round: left $entry"
    }
    if {[llength $todo] == 0} break
    global_route -start_incremental
    foreach entry $todo {
      lassign $entry pin name hold setup cells
      # At the pin itself: a macro's location is its corner, and on the top
      # of c5a76dc 107 of 245 cells so placed stood 570 to 970 um from
      # their bank macro's pin on its bottom edge, each driving that wire
      # (up to 561 fF, 4.9 ns of slew, setup -3.41 ns; layouts after the
      # mends run record)
      set pin_box [[sta::sta_to_db_pin $pin] getBBox]
      set loc [list [$pin_box xMin] [$pin_box yMin]]
      # Database edits, since insert_buffer legalizes through a placer this
      # session has not set up (it stopped on a division by zero) and the
      # timer's make_net left a net it could not find by name. The chain
      # runs from the pin's net to the pin, each cell at the pin.
      set block [ord::get_db_block]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      $iterm disconnect
      for {set k 0} {$k < $cells} {incr k} {
        incr inserted
        set db_inst [odb::dbInst_create $block $master vdec_hold_fb_$inserted]
        [$db_inst findITerm A] connect $net
        set net [odb::dbNet_create $block vdec_hold_fb_net_$inserted]
        [$db_inst findITerm X] connect $net
        $db_inst setLocation [lindex $loc 0] [lindex $loc 1]
        $db_inst setPlacementStatus PLACED
      }
      $iterm connect $net
      lappend handled $pin
      utl::info FLW 803 "Hold fallback round $round: $cells x $vdec_hold_cell before $name (hold $hold, setup $setup ns)"
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  # Every pin that got a cell must still be timed through it
  foreach pin $handled {
    if {[llength [find_timing_paths -path_delay min -to $pin]] == 0} {
      utl::error FLW 805 "Hold fallback: no timed path to [get_full_name $pin] after the edit"
    }
  }
  utl::info FLW 804 "Hold fallback: $inserted delay cells inserted"
  report_worst_slack -min
}

vdec_hold_fallback
