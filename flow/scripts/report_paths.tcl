# Worst setup and hold paths of one stage, for the run records
source $::env(SCRIPTS_DIR)/load.tcl
# A sub-stage has no SDC of its own: take its stage's
set sdc $::env(REPORT_STAGE).sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc [lindex [lsort [glob -tails -directory $::env(RESULTS_DIR) "[string index $sdc 0]_*.sdc"]] end]
}
load_design $::env(REPORT_STAGE).odb $sdc
if {[file exists $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Over both corners, then each corner's worst by group
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
  puts "figure $scene setup"
  report_checks -path_delay max -scenes $scene -format slack_only
  puts "figure $scene hold"
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -scenes fast
report_checks -path_delay max -group_path_count 3 -scenes slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -scenes fast -digits 3
