# The partition's abstract, as the partition's results now hold it, put into
# a routed top
#
# A database keeps the LEF of each master it was made with. The top is
# placed and routed on the partition's views of the time, and the partition
# can be laid out again after that: the top of c5a76dc was routed with an
# abstract whose obstructions start at y = 9.14 um, while the partition it is
# signed off with has them from y = 9.095 um, and sign-off's macros check
# fails on the difference (layouts after the mends run record). The top is
# therefore written out as DEF and read back on the LEFs of the flow's
# settings (ADDITIONAL_LEFS names the partition's), without the fillers, so
# that the antenna loop after it can place diodes, and the router there
# repairs whatever the new obstructions meet.
#
# Two sessions, named by VDEC_PARTITION_LEF_PHASE:
#   def: reads VDEC_PARTITION_LEF_IN (5_route_hold_move.odb), takes the
#        fillers out and writes 5_partition_lef.def;
#   db:  reads the LEFs and that DEF and writes VDEC_PARTITION_LEF_OUT
#        (5_route_partition.odb).
set phase $::env(VDEC_PARTITION_LEF_PHASE)
set def_file $::env(RESULTS_DIR)/5_partition_lef.def
if {$phase eq "def"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set lef_in [expr {[env_var_exists_and_non_empty VDEC_PARTITION_LEF_IN] ? $::env(VDEC_PARTITION_LEF_IN) : "5_route_hold_move.odb"}]
  load_design $lef_in 5_route.sdc
  remove_fillers
  write_def $def_file
} elseif {$phase eq "db"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  set lef_out [expr {[env_var_exists_and_non_empty VDEC_PARTITION_LEF_OUT] ? $::env(VDEC_PARTITION_LEF_OUT) : "5_route_partition.odb"}]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $def_file
  # The partition's master must now carry the obstructions of its LEF
  set master [[ord::get_db] findMaster vdec_idwt]
  if {$master eq "NULL"} { utl::error FLW 850 "no vdec_idwt master after reading the LEFs" }
  foreach box [$master getObstructions] {
    utl::info FLW 851 "vdec_idwt obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  write_db $::env(RESULTS_DIR)/$lef_out
} else {
  utl::error FLW 852 "VDEC_PARTITION_LEF_PHASE is def or db, not '$phase'"
}
