# One mode and corner of the flat timing check, run by run_timing.py in OpenSTA

set out $::env(TIMING_OUT)
file mkdir $out
set results [open $out/results.txt w]
set failures 0

proc record {key value} {
  global results
  puts $results "$key $value"
  flush $results
}
proc fail {message} {
  global failures
  puts "FAIL $message"
  record fail $message
  incr failures
}

record scope $::env(TIMING_SCOPE)
record mode $::env(TIMING_MODE)
record corner $::env(TIMING_CORNER)
record parasitics $::env(TIMING_PARASITICS)
record config $::env(TIMING_CONFIG)

# Netlists
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_DESIGN)

# Partition inputs left open by the top
# An input of the partition that the top does not drive leaves logic inside
# without arrivals, so those paths would drop out of the check unseen.
set open_inputs {}
if {$::env(TIMING_PARTITION) ne ""} {
  set partition [sta::find_instance $::env(TIMING_PARTITION)]
  if {$partition eq "NULL"} {
    fail "no instance $::env(TIMING_PARTITION) in $::env(TIMING_DESIGN)"
  } else {
    set pins [$partition pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical] && [sta::pin_direction $pin] eq "input" && [$pin net] eq "NULL"} {
        lappend open_inputs [$pin port_name]
      }
    }
    $pins finish
  }
}
record open_partition_inputs [llength $open_inputs]
if {[llength $open_inputs]} {
  fail "[llength $open_inputs] partition inputs open in the top: [join [lrange [lsort $open_inputs] 0 9] {, }]"
}

# Parasitics
# Each entry is an instance path (empty for the top) and a SPEF file. A
# missing file is reported and the run goes on, so that the nets it leaves
# bare are counted as well.
# Sign-off reads the extraction with its corner's capacitance scale in the
# SPEF's C_UNIT, so each file is read through a scaled copy.
set scale $::env(TIMING_CAP_SCALE)
record cap_scale $scale
set copies 0
foreach {path spef} $::env(TIMING_SPEFS) {
  if {![file readable $spef]} {
    fail "SPEF missing: $spef"
    continue
  }
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    fail "no '*C_UNIT 1 PF' line in $spef"
    continue
  }
  set scaled $out/scaled_[incr copies].spef
  set stream [open $scaled w]
  puts -nonewline $stream $text
  close $stream
  unset text
  if {$path eq ""} {
    read_spef $scaled
  } else {
    read_spef -path $path $scaled
  }
  file delete $scaled
  record spef_read "[expr {$path eq {} ? $::env(TIMING_DESIGN) : $path}] $spef"
}

# Constraints
# The mode SDCs source their flow SDC by a path from the repository root.
set here [pwd]
cd $::env(TIMING_ROOT)
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDCS) {
  source $sdc
}
cd $here
set_propagated_clock [all_clocks]

# Sign-off margins
# The sign-off's uncertainty and 5% derates are set after the last SDC, so
# that they hold whatever the SDCs set.
set derate $::env(TIMING_DERATE)
set_timing_derate -early -cell_delay -net_delay [expr {1.0 - $derate}]
set_timing_derate -late -cell_delay -net_delay [expr {1.0 + $derate}]
set clocks {}
set margins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set bound 0
  foreach {pattern period hold setup} $::env(TIMING_CLOCK_LIMITS) {
    if {[string match $pattern $name]} {
      set bound 1
      break
    }
  }
  if {!$bound} {
    fail "clock $name matches no clock entry of the sign-off configuration"
    continue
  }
  set_clock_uncertainty -hold $hold $clock
  set_clock_uncertainty -setup $setup $clock
  lappend margins [format "%s hold %.3f setup %.3f" $name $hold $setup]
  set actual [get_property $clock period]
  lappend clocks [format "%s %.3f" $name $actual]
  if {$actual > $period + 1e-4} {
    fail [format "clock %s has a period of %.3f ns, longer than the %.3f ns of the specification" $name $actual $period]
  }
}
record clocks [join $clocks ", "]
record margins [join $margins ", "]

# Nets without parasitics
# The report lists every driver without parasitics, also those that drive
# nothing (dummy clock loads, unused SRAM outputs and inputs), so only drivers
# with a wire to a load are counted.
proc loaded_drivers {pins} {
  set loaded {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_port_pin $name]
    }
    if {$pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      set edges [$vertex out_edge_iterator]
      set wired 0
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          set wired 1
          break
        }
      }
      $edges finish
      if {$wired} {
        lappend loaded $name
        break
      }
    }
  }
  return $loaded
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set section ""
set listed {unannotated {} partial {}}
set counts {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[string trim $line] ne "" && $section ne ""} {
    dict lappend listed $section [lindex [string trim $line] 0]
  }
}
close $stream
if {[dict size $counts] != 2} {
  fail "annotation report not understood ($out/annotation.rpt)"
}
set bare [loaded_drivers [dict get $listed unannotated]]
set partial [loaded_drivers [dict get $listed partial]]
record bare_nets [llength $bare]
record partial_nets [llength $partial]
if {[llength $bare]} {
  fail "[llength $bare] loaded nets without parasitics, such as [join [lrange $bare 0 4] {, }]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets with parasitics that miss some loads, such as [join [lrange $partial 0 4] {, }]"
}

# Unconstrained endpoints
set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
set unconstrained 0
foreach error $errors {
  incr unconstrained [llength [lrange $error 1 end]]
}
record unconstrained $unconstrained
if {$::env(TIMING_UNCONSTRAINED_LIMIT) ne "" && $unconstrained > $::env(TIMING_UNCONSTRAINED_LIMIT)} {
  set sample {}
  foreach error $errors { lappend sample {*}[lrange $error 1 5] }
  fail "$unconstrained unconstrained endpoints, such as [join [lrange $sample 0 4] {, }]"
}

# Setup and hold
# The report holds the worst path of each path group, so the worst of those is kept.
proc worst_path {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[regexp {No paths found} $text]} {
    return none
  }
  set worst ""
  set blocks [lrange [split [regsub -all {(?n)^Startpoint: } $text "\x01"] "\x01"] 1 end]
  foreach block $blocks {
    if {![regexp {^(\S+)} $block -> start] || ![regexp -line {^Endpoint: (\S+)} $block -> end]
        || ![regexp -line {^Path Group: (\S+)} $block -> group]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      return ""
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack "$start -> $end ($group, $slack)"]
    }
  }
  return [lindex $worst 1]
}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $out/$check.rpt
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set path [worst_path $out/$check.rpt]
  record ${check}_worst [format %.3f $worst]
  record ${check}_tns [format %.3f $total]
  record ${check}_failing $count
  record ${check}_path $path
  if {$path eq "none"} {
    fail "no $check paths"
  } elseif {$path eq ""} {
    fail "$check report not understood ($out/$check.rpt)"
  } elseif {$count > 0 || $worst < 0} {
    fail [format "%s: %d failing endpoints, worst %.3f ns, total %.3f ns" $check $count $worst $total]
  }
}

record failures $failures
record end ok
close $results
exit [expr {$failures ? 1 : 0}]
