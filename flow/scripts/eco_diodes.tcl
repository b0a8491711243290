# Antenna diodes that the repair could not legalize
# repair_antennas legalizes its own diodes; where that fails (DPL-0036 on
# five of the top's diodes in its ECO) it stops with the diodes that found no
# site left on top of other cells. ::vdec_drop_illegal_diodes reads the
# placement check's report and removes every diode (sg13g2_antennanp) that
# the check names, so that the database is legal again; the nets keep their
# wires and lose only that diode's protection. Returns the names removed.
package require json

proc ::vdec_drop_illegal_diodes {report} {
  set block [ord::get_db_block]
  file delete -force $report
  if {![catch {check_placement -report_file_name $report}]} {
    utl::info FLW 793 "Placement legal: no diode removed"
    return {}
  }
  if {![file exists $report]} {
    utl::error FLW 794 "The placement check failed and wrote no report ($report)"
  }
  set file [open $report]
  set data [::json::json2dict [read $file]]
  close $file
  set names {}
  dict for {category entry} [dict get $data DPL category] {
    foreach violation [dict get $entry violations] {
      foreach source [dict get $violation sources] {
        if {[dict get $source type] ne "inst"} continue
        set name [string map {\\/ /} [dict get $source name]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 795 "The placement report names $name, which the database lacks"
        }
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set location [$inst getLocation]
    set net_name "none"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { set net_name [[$iterm getNet] getName] }
    }
    utl::info FLW 797 [format "Diode %s of net %s at (%.1f, %.1f) um could not be legalized" $name $net_name \
      [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    odb::dbInst_destroy $inst
  }
  utl::info FLW 796 "Diodes removed where the repair could not legalize them: [llength $names] ([join $names {, }])"
  return $names
}
