# Clock insertion delay to the partition's port registers at the slow corner,
# the figure that the top's PARTITION_CLOCK_LEAD takes
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEAD_STAGE).odb $::env(LEAD_STAGE).sdc

# Final extraction at sign-off's slow capacitance scale, else the global route
set spef $::env(RESULTS_DIR)/$::env(LEAD_STAGE).spef
if {[file exists $spef]} {
  set scale [dict get $::env(VDEC_CAP_SCALE) slow]
  set scaled $::env(OBJECTS_DIR)/clock_lead_slow.spef
  set in [open $spef]
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
  read_spef $scaled
  set parasitics "final extraction, capacitance x $scale"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  error "clock_lead: no extraction and no global route in $::env(LEAD_STAGE).odb"
}

# Registers next to a data port, in either direction
set registers {}
foreach port [all_inputs -no_clocks] {
  foreach pin [all_fanout -from $port -endpoints_only -flat] {
    dict set registers [get_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  foreach pin [all_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set registers [get_name [get_cells -of_objects $pin]] 1
  }
}

# Mean and spread of the clock arrival at their clock pins
set clock_period [get_property [lindex [all_clocks] 0] period]
set arrivals {}
foreach cell [dict keys $registers] {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "clock_lead: no port register with a clock arrival"
}
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $arrivals]}]
set sorted [lsort -real $arrivals]
set summary [format "clock_lead %.3f ns over %d port registers (%.3f to %.3f ns), slow corner, %s, %s" \
  $mean [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $parasitics $::env(LEAD_STAGE)]
puts $summary
set report [open $::env(RESULTS_DIR)/clock_lead.txt w]
puts $report $summary
close $report
