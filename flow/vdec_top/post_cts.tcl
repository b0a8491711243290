# Top after the tree: SRAM branches first, then budgets and repair
set flow_scripts [file normalize [file dirname [info script]]/../scripts]
source [file dirname [info script]]/sram_clock_branches.tcl
source [file dirname [info script]]/axil_balance.tcl
source $flow_scripts/post_cts.tcl
