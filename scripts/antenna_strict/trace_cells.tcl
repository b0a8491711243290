# The nets behind the gate fingers that the stricter antenna check lists:
# for each cell named by master and lower-left corner (um), as the check's listing
# names them, its input pins, their nets, the net's driver, its diodes, and check_antennas on the net.
#   TRACE_ODB=<db> TRACE_CELLS="sg13g2_buf_4 1675.92 1099.59;..." \
#     openroad -exit scripts/antenna_strict/trace_cells.tcl
# A cell that is not found at its place stops the script with an error.
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set found 0
foreach entry [split $::env(TRACE_CELLS) ";"] {
  lassign $entry master x y
  if {$master eq ""} continue
  set want_x [ord::microns_to_dbu $x]
  set want_y [ord::microns_to_dbu $y]
  # The check names the corner of the cell's layout, whose wells reach a
  # little past its placement box: the nearest cell of the master within
  # 1 um is taken
  set inst ""
  set best [ord::microns_to_dbu 1.0]
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] ne $master} continue
    set box [$candidate getBBox]
    set d [expr {abs([$box xMin] - $want_x) + abs([$box yMin] - $want_y)}]
    if {$d <= $best} { set inst $candidate; set best $d }
  }
  if {$inst eq ""} { error "trace_cells: no $master at ($x, $y)" }
  incr found
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver "-"
    set diodes 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver "[[$other getInst] getName]/[[$other getMTerm] getName]" }
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    foreach bterm [$net getBTerms] { set driver "port [$bterm getName]" }
    puts [format "trace %s (%s at %s %s) pin %s net %s driver %s diodes %d" \
      [$inst getName] $master $x $y [[$iterm getMTerm] getName] [$net getName] $driver $diodes]
    check_antennas -net [$net getName]
  }
}
puts "trace_cells: $found cells traced"
