# After the global route: antenna repair, then the hold fallback
source $::env(VDEC_ROOT_SCRIPTS)/grt_antennas.tcl
source $::env(VDEC_ROOT_SCRIPTS)/hold_fallback.tcl
