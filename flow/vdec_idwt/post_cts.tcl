# Partition after the tree: tree buffers to their loads, macro branch first, then budgets and repair
set flow_scripts [file normalize [file dirname [info script]]/../scripts]
# Tree buffers next to their loads (flow/scripts/clock_relocate.tcl)
source $flow_scripts/clock_relocate.tcl
::vdec_clock_relocate_run
source $flow_scripts/macro_clock_attach.tcl
source $flow_scripts/post_cts.tcl
