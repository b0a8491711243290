# After the global route: antenna repair, then the hold fallback, then a
# diode for each block input that a repair's cell took onto a new net
# (flow/scripts/block_diodes.tcl)
source $::env(VDEC_ROOT_SCRIPTS)/grt_antennas.tcl
source $::env(VDEC_ROOT_SCRIPTS)/hold_fallback.tcl
if {[info exists ::env(VDEC_BLOCK_DIODES)] && $::env(VDEC_BLOCK_DIODES) eq "1"} {
  source $::env(VDEC_ROOT_SCRIPTS)/block_diodes.tcl
  ::vdec_block_diodes_mend
}
