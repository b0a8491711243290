# Extraction of the final database for hand-off, one SPEF per corner
read_db $::env(RESULTS_DIR)/6_handoff.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
write_spef $spef

# Corner copies
# Sign-off reads the one extraction at every corner with its capacitance
# scaled (VDEC_CAP_SCALE), through the SPEF's C_UNIT, so each corner's copy
# differs from the extraction in that line alone.
set file [open $spef]
set text [read $file]
close $file
if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
  utl::error FLW 861 "No '*C_UNIT 1 PF' line in $spef"
}
foreach {corner scale} $::env(VDEC_CAP_SCALE) {
  set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef w]
  puts -nonewline $file [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n"]
  close $file
  puts "handoff spef: $corner, C_UNIT $scale PF"
}
