# Scan chains stitched by placement, after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band_height 60.0
set sync_first {*sync*meta* *rstsync*meta*}

proc scan_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops by clock, serpentine order
# Bands of 60 um, run alternately east and west, keep neighbours in a chain close.
set elements {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  foreach cell [all_registers -clock $name -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    set inst [lindex $entry 2]
    lappend elements [list flop $name $inst [[$inst findITerm CLK] getNet] 1]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
if {$scan_flops != [llength $elements]} {
  utl::error FLW 720 "[expr {$scan_flops - [llength $elements]}] scan flops are clocked by no clock"
}

# Hardened blocks' own chains
# Each scan port of a block heads one chain, with the length its own run wrote.
set block_segments {}
if {[info exists ::env(SCAN_BLOCKS)]} {
  foreach {master_name chain_file} $::env(SCAN_BLOCKS) {
    set stream [open $chain_file]
    set lengths [split [string trim [read $stream]] "\n"]
    close $stream
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      foreach line $lengths {
        lassign $line port length
        lappend block_segments [list $inst $port $length]
      }
      incr found
    }
    if {!$found} {
      utl::error FLW 721 "No instance of scan block $master_name"
    }
  }
}

# Chain heads
set total [llength $elements]
foreach segment $block_segments {
  incr total [lindex $segment 2]
}
if {[llength $block_segments] > $chain_count} {
  utl::error FLW 722 "More block scan ports ([llength $block_segments]) than chains ($chain_count)"
}

set chains {}
set chain 0
foreach segment $block_segments {
  lassign $segment inst port length
  dict set chains $chain [list [list segment clk $inst [[$inst findITerm clk] getNet] $length $port]]
  incr chain
}
for {} {$chain < $chain_count} {incr chain} {
  dict set chains $chain {}
}

# Fill to a common length
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head 0
  foreach member [dict get $chains $chain] { incr head [lindex $member 4] }
  lappend heads $head
}
set level [expr {double($total) / $chain_count}]
for {set round 0} {$round < $chain_count} {incr round} {
  set open_chains 0
  set fixed 0
  foreach head $heads {
    if {$head >= $level} { incr fixed $head } else { incr open_chains }
  }
  set level [expr {double($total - $fixed) / $open_chains}]
}
set quotas {}
set given 0
foreach head $heads {
  set quota [expr {max(0, int(round($level)) - $head)}]
  lappend quotas $quota
  incr given $quota
}
set chain [expr {$chain_count - 1}]
while {$given != [llength $elements]} {
  set step [expr {$given < [llength $elements] ? 1 : -1}]
  if {[lindex $heads $chain] < $level && [lindex $quotas $chain] + $step >= 0} {
    lset quotas $chain [expr {[lindex $quotas $chain] + $step}]
    incr given $step
  }
  set chain [expr {($chain + $chain_count - 1) % $chain_count}]
}

set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach element [lrange $elements $next [expr {$next + [lindex $quotas $chain] - 1}]] {
    dict lappend chains $chain $element
  }
  incr next [lindex $quotas $chain]
}

# No chain ends on a synchronizer's first stage
proc is_sync_first {element patterns} {
  if {[lindex $element 0] ne "flop"} { return 0 }
  set name [[lindex $element 2] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
dict for {chain members} $chains {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [is_sync_first [lindex $members $index] $sync_first]} {incr index -1} {}
  if {$index != $last} {
    set members [linsert [lreplace $members $index $index] end [lindex $members $index]]
    dict set chains $chain $members
  }
  if {[is_sync_first [lindex $members end] $sync_first]} {
    utl::error FLW 723 "Chain $chain can only end on a synchronizer first stage"
  }
}

# Port buffers
# The RTL only declares the scan ports, so most have no port buffer, and a
# port joined straight to a chain's first or last flop fails sign-off's
# port-buffer check (five ports of the partition, six of the top). A port
# without one gets a buffer at the port, moved into the core; the
# legalizer places it later.
proc port_buffer {block bterm} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name "scan_port_buf_[regsub -all {[\[\]]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::scan_port_buffers
  return $buffer
}
set ::scan_port_buffers 0

# Scan input nets
proc port_load_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 726 "No port $name for a scan chain"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match {*buf*} [[$load getMaster] getName]]} {
      return [[$load findITerm X] getNet]
    }
  }
  set buffer [port_buffer $block $bterm]
  set inner [odb::dbNet_create $block "[$buffer getName]_x"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  return $inner
}

proc release_tie {inst} {
  if {![string match {*tie*} [[$inst getMaster] getName]]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}

# Scan output drivers
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match {*buf*} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        if {$old ne "NULL"} {
          foreach other [$old getITerms] {
            if {[$other isOutputSignal]} { release_tie [$other getInst] }
          }
        }
        return
      }
      $iterm disconnect
      release_tie $driver
    }
  }
  set buffer [port_buffer $block $bterm]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# Stitch
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches 0
set chain_lengths {}
dict for {chain members} $chains {
  set net [port_load_net $block "scan_in\[$chain\]"]
  set previous {}
  set length 0
  foreach element $members {
    lassign $element kind clock inst clock_net count port
    # Where a chain changes clock, a latch on the launching clock holds the bit for its low phase
    if {$previous ne "" && [lindex $previous 1] ne $clock} {
      set name "scan_lockup_$chain\_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_high "$name\_tie"]
      set reset_net [odb::dbNet_create $block "$name\_reset"]
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      [$latch findITerm GATE_N] connect [lindex $previous 3]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "$name\_q"]
      [$latch findITerm Q] connect $net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[[lindex $previous 2] getLocation]
        $cell setPlacementStatus PLACED
      }
      incr latches
    }
    if {$kind eq "flop"} {
      [$inst findITerm SCD] connect $net
      set net [scan_net $block $inst Q]
    } else {
      [$inst findITerm "scan_in\[$port\]"] connect $net
      set net [scan_net $block $inst "scan_out\[$port\]"]
    }
    incr length $count
    set previous $element
  }
  drive_port $block "scan_out\[$chain\]" $net
  utl::info FLW 724 "Scan chain $chain: $length flops"
  lappend chain_lengths "$chain $length"
}

set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream [join $chain_lengths "\n"]
close $stream
utl::info FLW 725 "Scan lockup latches: $latches"
utl::info FLW 727 "Scan port buffers added: $::scan_port_buffers"
