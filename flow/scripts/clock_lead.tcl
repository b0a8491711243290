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
# (scan controls and chains aside, since every flop is theirs)
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}
set clock_pins {}
set path_ends [find_timing_paths -from $data_inputs -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $path_ends {
  set pin [get_property $path_end endpoint_clock_pin]
  if {$pin ne "" && ![get_property $pin is_port]} {
    dict set clock_pins [get_full_name $pin] 1
  }
}
set path_ends [find_timing_paths -to $data_outputs -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
foreach path_end $path_ends {
  set point [lindex [get_property $path_end points] 0]
  set pin [get_property $point pin]
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set clock_pins [get_full_name $pin] 1
  }
}

# Mean and spread of the clock arrival at their clock pins
set arrivals {}
foreach name [dict keys $clock_pins] {
  # macros run on their own early branch
  if {[string match RM_* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
    continue
  }
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  lappend arrivals $arrival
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
