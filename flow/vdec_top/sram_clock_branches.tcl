# Macro clock branches, one for each zone
# The precinct column and the west zone's FIFO pair and count store lie too
# far apart for one branch, so the shared hook runs once for each group of
# macros, and each branch's cells are renamed before the next run. The
# partition's pin gets a branch of its own, earlier than the SRAMs' by its
# internal tree, so that its registers see the edge with the top's.
set block [ord::get_db_block]
set all_pins $::macro_clock_pins
set zones [dict create]
foreach entry $all_pins {
  set master [[[$block findInst [lindex $entry 0]] getMaster] getName]
  if {$master eq "vdec_idwt"} {
    set zone partition
  } elseif {[string match RM_IHPSG13_1P_* $master]} {
    if {![regexp {g_pair\\?\[(\d)\\?\]} [lindex $entry 0] -> pair]} {
      utl::error FLW 745 "No bank pair in [lindex $entry 0]"
    }
    set zone column_$pair
  } else {
    set zone west
  }
  dict lappend zones $zone $entry
}

dict for {zone pins} $zones {
  set ::macro_clock_pins $pins
  # Each bank channel taps the tree near itself. One branch for the whole
  # column ran a trunk over 1.8 mm and led by only 0.24 to 0.54 ns.
  if {[string match column_* $zone]} {
    set ::macro_clock_lead $::env(COLUMN_CLOCK_LEAD)
    set ::macro_clock_radius 400.0
  } else {
    set ::macro_clock_lead [expr {$zone eq "partition" ? $::env(PARTITION_CLOCK_LEAD) : $::env(MACRO_CLOCK_LEAD)}]
    unset -nocomplain ::macro_clock_radius
  }
  source [file join [file dirname [info script]] .. scripts macro_clock_attach.tcl]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^macro_clock_(head|leaf_[0-9]+|repeater_[0-9]+)$} $name -> part]} {
      $inst rename "macro_clock_${zone}_$part"
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^macro_clock_(trunk|feed_[0-9]+|[0-9]+)$} $name -> part]} {
      $net rename "macro_clock_${zone}_$part"
    }
  }
}
set ::macro_clock_pins $all_pins
unset ::macro_clock_lead
unset -nocomplain ::macro_clock_radius
