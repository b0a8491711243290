# ECO on a routed database: the nets of a hot spot routed again
# Every net that has a router violation inside VDEC_CORNER_BOX (x1 y1 x2 y2
# in um, from the report VDEC_CORNER_DRC) or a global-route guide through
# it loses its wires and is marked for an incremental global route, which
# gives those nets new guides over the whole layout; the router then routes
# them along the new guides and keeps every other wire.
#
# Reads VDEC_CORNER_IN (5_route.odb, with fillers) and writes
# VDEC_CORNER_OUT with the fillers back.
#
# make top-post-route runs it with TOP_CORNER = 1 only (flow/flow.mk). On
# the rebuilt top with the block diodes, whose router session had left 156
# violations, all in the box 1950 1415 2000 1505 at the partition's
# north-west corner, routing the 313 nets again without moving cells ended
# at 263 after six passes, where it was stopped. With the 115 cells of
# 1940 1455 1995 1520 moved out it ended at 2, but the incremental global
# route had sent nets that ran round the corner on detours of 4 to 5 mm,
# and sign-off's setup fell to -9.910 ns (rebuilt top final run record).
source $::env(SCRIPTS_DIR)/load.tcl
foreach var {VDEC_CORNER_IN VDEC_CORNER_OUT VDEC_CORNER_BOX VDEC_CORNER_DRC} {
  if {![env_var_exists_and_non_empty $var]} { utl::error FLW 890 "$var is not set" }
}
load_design $::env(VDEC_CORNER_IN) 5_route.sdc
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }

lassign $::env(VDEC_CORNER_BOX) x1 y1 x2 y2
set bx1 [ord::microns_to_dbu $x1]
set by1 [ord::microns_to_dbu $y1]
set bx2 [ord::microns_to_dbu $x2]
set by2 [ord::microns_to_dbu $y2]
proc ::vdec_in_box {xa ya xb yb} {
  upvar bx1 bx1 by1 by1 bx2 bx2 by2 by2
  return [expr {$xa < $bx2 && $xb > $bx1 && $ya < $by2 && $yb > $by1}]
}

# Nets named in the report's violations inside the box
set nets [dict create]
set report [open $::env(VDEC_CORNER_DRC)]
set srcs {}
set markers 0
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs: (.*)$} $line -> srcs]} continue
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> ax ay bx by]} {
    if {[::vdec_in_box [ord::microns_to_dbu $ax] [ord::microns_to_dbu $ay] \
           [ord::microns_to_dbu $bx] [ord::microns_to_dbu $by]]} {
      incr markers
      foreach src $srcs {
        if {![string match net:* $src]} continue
        set net [$block findNet [string range $src 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
  }
}
close $report
set from_report [dict size $nets]

# Nets whose guides pass through the box, unless VDEC_CORNER_GUIDES is 0,
# which leaves only the nets that the report names
set by_guides [expr {![env_var_equals VDEC_CORNER_GUIDES 0]}]
foreach net [expr {$by_guides ? [$block getNets] : {}}] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $nets [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[::vdec_in_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      dict set nets [$net getName] $net
      break
    }
  }
}
utl::info FLW 891 "Hot spot $x1 $y1 $x2 $y2: $markers violations naming $from_report nets; [dict size $nets] nets with them and the guides through it"
if {[dict size $nets] == 0} { utl::error FLW 892 "No net to route again in the box" }

remove_fillers
global_route -start_incremental -allow_congestion

# With VDEC_CORNER_CLEAR (x1 y1 x2 y2 in um) the standard cells in that
# box are moved out of it: a placement blockage over the box, every other
# cell locked, the legalizer, then the blockage taken away again. Their
# pins' wires no longer take the box's tracks, which the nets that turn
# round the partition's corner need; the moved cells' nets are routed
# again with the others.
if {[env_var_exists_and_non_empty VDEC_CORNER_CLEAR]} {
  source [file join [file dirname [info script]] corner_clear.tcl]
  foreach inst [::vdec_corner_clear $::env(VDEC_CORNER_CLEAR)] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  utl::info FLW 898 "[dict size $nets] nets to route again"
}
# A net is routed again by the incremental global route when one of its
# pins is taken off it and put back
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [lindex [$net getBTerms] 0]
    $bterm disconnect
    $bterm connect $net
  }
}
utl::info FLW 893 "Wires of [dict size $nets] nets taken away"
global_route -end_incremental -allow_congestion

# The router's report: VDEC_CORNER_REPORT, 5_corner_drc.rpt by default
set drt_report [expr {[env_var_exists_and_non_empty VDEC_CORNER_REPORT] ? $::env(VDEC_CORNER_REPORT) : "5_corner_drc.rpt"}]
set drt_args [list -output_drc $::env(REPORTS_DIR)/$drt_report -verbose 1]
if {[env_var_exists_and_non_empty VDEC_CORNER_ITERATIONS]} {
  lappend drt_args -droute_end_iter $::env(VDEC_CORNER_ITERATIONS)
}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/corner_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(VDEC_CORNER_OUT)
