# Port budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(VDEC_SDC)
estimate_parasitics -placement
repair_timing_helper

# The level's own reach for legalization, since hold buffers at the bank pins
# must move out of full channels (DPL-0036 at the stock 500 sites and 100 rows)
# (ORFS drops DETAIL_PLACEMENT_ARGS outside the placement stages)
if {[info exists ::env(VDEC_DPL_ARGS)]} {
  detailed_placement {*}$::env(VDEC_DPL_ARGS)
} else {
  detailed_placement
}
check_placement -verbose
