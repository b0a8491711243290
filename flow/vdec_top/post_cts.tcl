# Top after the tree: tree buffers to their loads, SRAM branches first, then budgets and repair
set flow_scripts [file normalize [file dirname [info script]]/../scripts]
# Tree buffers next to their loads (flow/scripts/clock_relocate.tcl)
source $flow_scripts/clock_relocate.tcl
::vdec_clock_relocate_run
source [file dirname [info script]]/sram_clock_branches.tcl
source [file dirname [info script]]/axil_balance.tcl
source $flow_scripts/post_cts.tcl
