# Macro boxes of a database, one line each in um, for congestion_png.py
read_db $::env(BOX_ODB)
set stream [open $::env(BOX_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $stream [format "%.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $stream
