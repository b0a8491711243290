# More detailed-route passes on a routed database
# The router keeps the wires it reads and repairs what is left, so a route
# bounded by DETAILED_ROUTE_END_ITERATION can go on from its own database.
# VDEC_ROUTE_CONTINUE_IN names the database (5_2_route.odb by default),
# VDEC_ROUTE_CONTINUE_OUT the one written (5_2_route_continued.odb), and
# VDEC_ROUTE_CONTINUE_FILL = 1 puts the filler cells in before it is written,
# as the flow's fill stage does, for a database that goes straight to the
# final stage (the ECO's).
source $::env(SCRIPTS_DIR)/load.tcl
set continue_in [expr {[env_var_exists_and_non_empty VDEC_ROUTE_CONTINUE_IN] ? $::env(VDEC_ROUTE_CONTINUE_IN) : "5_2_route.odb"}]
set continue_out [expr {[env_var_exists_and_non_empty VDEC_ROUTE_CONTINUE_OUT] ? $::env(VDEC_ROUTE_CONTINUE_OUT) : "5_2_route_continued.odb"}]
load_design $continue_in 5_1_grt.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_continue.rpt \
  -droute_end_iter $::env(VDEC_ROUTE_CONTINUE_ITERATIONS) -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_continue.log
if {[env_var_equals VDEC_ROUTE_CONTINUE_FILL 1]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
orfs_write_db $::env(RESULTS_DIR)/$continue_out
