# Wire RC for estimates, per corner
# Sign-off extracts the slow corner with its capacitance scaled by 1.12 and
# the fast corner by 0.88 (its SPEF's C_UNIT). The platform's one set of
# layer values is read from its own file and given to each corner with the
# capacitance scaled the same way (VDEC_CAP_SCALE), so that repair sees the
# loads that sign-off will.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach {corner scale} $::env(VDEC_CAP_SCALE) {
  if {[sta::find_scene $corner] eq "NULL"} continue
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
    }
    {*}$words -corner $corner
  }
}

# Clock wires at the estimates: the platform gives the clock an RC near
# Metal2's (2.49 ohm and 0.145 fF a micron). Where the clock nets are routed
# on upper layers (VDEC_CLOCK_LAYERS in pre_grt.tcl), VDEC_CLOCK_WIRE_LAYER
# gives the estimates that layer's values (or the pair's) at each corner.
if {[info exists ::env(VDEC_CLOCK_WIRE_LAYER)] && $::env(VDEC_CLOCK_WIRE_LAYER) ne ""} {
  foreach {corner scale} $::env(VDEC_CAP_SCALE) {
    if {[sta::find_scene $corner] eq "NULL"} continue
    if {[llength $::env(VDEC_CLOCK_WIRE_LAYER)] > 1} {
      set_wire_rc -clock -layers $::env(VDEC_CLOCK_WIRE_LAYER) -corner $corner
    } else {
      set_wire_rc -clock -layer $::env(VDEC_CLOCK_WIRE_LAYER) -corner $corner
    }
  }
}
