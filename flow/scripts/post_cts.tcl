# Port budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(VDEC_SDC)
# Flow-only constraints of the level (VDEC_FLOW_SDC_EXTRA), such as the
# top's shift-mode minimum input delays for hold repair
if {[info exists ::env(VDEC_FLOW_SDC_EXTRA)] && $::env(VDEC_FLOW_SDC_EXTRA) ne ""} {
  foreach sdc $::env(VDEC_FLOW_SDC_EXTRA) { source $sdc }
}
estimate_parasitics -placement

# Setup in passes, each with or without buffering (VDEC_SETUP_PASSES).
# With buffering alone, the resizer strung chains of up to 23 sg13g2_buf_1
# (rebuffer*) on the partition's even-lift outputs and stopped at -0.35 ns;
# a pass without buffering on that database removed 14 of them and met
# setup (+0.011 ns, probe on the tree of ebd8f00). The partition runs
# sizing, buffering, sizing (its first sizing pass took 8 minutes to reach
# -1.38 ns, the buffering pass then met setup); the top, where a first
# sizing pass made 10 iterations a minute over 1,379 endpoints, runs
# buffering, then sizing.
set passes [expr {[info exists ::env(VDEC_SETUP_PASSES)] ? $::env(VDEC_SETUP_PASSES) : "sizing buffering sizing"}]
source [file join [file dirname [info script]] setup_passes.tcl]
::vdec_setup_passes $passes -placement
repair_timing_helper -hold

# The level's own reach for legalization, since hold buffers at the bank pins
# must move out of full channels (DPL-0036 at the stock 500 sites and 100 rows)
# (ORFS drops DETAIL_PLACEMENT_ARGS outside the placement stages)
if {[info exists ::env(VDEC_DPL_ARGS)]} {
  detailed_placement {*}$::env(VDEC_DPL_ARGS)
} else {
  detailed_placement
}
check_placement -verbose
