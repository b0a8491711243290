# Rebuffer chains out of the global-route stage's result (a step of its own
# between the stage and the detailed route, flow/flow.mk)
#
# The stage's repair_timing strings rebuffer cells one after another on a
# net with a single load: on the partition of record, 30 of them (buf_1 and
# buf_2, 0.11 to 0.15 ns each) stood between two xnor2 gates of the vertical
# lift's odd step, and that path carried the partition's worst setup
# (-0.891 ns at sign-off). Every rebuffer cell that is driven by another
# rebuffer cell, whatever its size, is taken out here, so that each chain
# leaves one buffer (flow/scripts/setup_passes.tcl); the design is routed
# globally again, the sizing repair runs once more without buffering, then hold repair, and the changed cells are legalized and
# routed again incrementally. The figures before and after are printed as
# "grt unchain" lines. Reads VDEC_UNCHAIN_IN (5_1_grt.odb by default) and
# writes 5_1_grt_unchained.odb with its SDC.
#
# A step of its own, since in the stage itself the router's callback on the
# merged nets crashed remove_buffers (signal 11 in GlobalRouter::removeNet),
# inside an incremental route and outside it.
source $::env(SCRIPTS_DIR)/load.tcl
set unchain_in [expr {[info exists ::env(VDEC_UNCHAIN_IN)] ? $::env(VDEC_UNCHAIN_IN) : "5_1_grt.odb"}]
load_design $unchain_in 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }

proc ::vdec_grt_figures {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "grt unchain %s: setup %.3f ns (TNS %.2f), hold %.3f ns" $tag $setup $tns $hold]
}

source [file join [file dirname [info script]] setup_passes.tcl]
set names [::vdec_rebuffer_chain_tails]
# VDEC_UNCHAIN_SPOIL spoils the step on purpose, to see its checks stop it:
# "name" adds a name that no cell has (FLW-0820), "keep" leaves the chains
# in place (FLW-0821)
set spoil [expr {[info exists ::env(VDEC_UNCHAIN_SPOIL)] ? $::env(VDEC_UNCHAIN_SPOIL) : ""}]
if {$spoil eq "name"} { lappend names no_such_rebuffer }
set insts [::vdec_buffer_insts $names]
puts "grt unchain: [llength $names] chained rebuffer cells behind a chain's head"
# The step routes the whole design globally again, which on the partition
# with its tree buffers by their loads took the overflow from 197 to 527 and
# setup from -0.140 to -0.734 ns for 7 chained cells (run record of the
# clock relocation). Below VDEC_UNCHAIN_MIN chained cells the stage's
# database goes on unchanged.
set unchain_min [expr {[info exists ::env(VDEC_UNCHAIN_MIN)] ? $::env(VDEC_UNCHAIN_MIN) : 0}]
if {[llength $names] < $unchain_min && $spoil eq ""} {
  puts "grt unchain: fewer than $unchain_min chained cells, the stage's database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unchained.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_unchained.sdc
  exit 0
}
if {[llength $insts] > 0} {
  if {$spoil ne "keep"} { remove_buffers {*}$insts }
  set left [llength [::vdec_rebuffer_chain_tails]]
  if {$left > 0} {
    utl::error FLW 821 "$left chained rebuffer cells left after remove_buffers"
  }
}
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
::vdec_grt_figures unchained
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
::vdec_grt_figures after
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unchained.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_unchained.sdc
