# After the top's global placement: the strip screen goes, then the scan
# chains are stitched by location (flow/scripts/scan_stitch.tcl)
set ::vdec_strip_screen_remove_only 1
source [file join [file dirname [info script]] strip_screen.tcl]
unset ::vdec_strip_screen_remove_only
vdec_strip_screen_remove
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
