# Floorplan and scan check of a placed database against the flow settings

set level $::env(DESIGN_NAME)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# Level targets
if {$level eq "vdec_top"} {
  set sides {
    m_axis_* right
    s_axil_* top
    bist_* top
    scan_* bottom
    clk right
    axil_clk right
    * left
  }
  set top_layer TopMetal1
} else {
  set sides {
    hl_* left
    vl_* left
    rq_* top
    row_done* top
    * top
  }
  set top_layer Metal5
}

# CHECK_BREAK=1 spoils the database in memory (a macro turned R180, a pin
# moved to the south edge, one scan input cut) to show that the check fails.
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      break
    }
  }
  set bterm [lindex [$block getBTerms] 0]
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set width [$box getDX]
    set height [$box getDY]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [$die yMin] [expr {[$die xMax] / 2 + $width}] [expr {[$die yMin] + $height}]
  }
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
      break
    }
  }
  puts "note the database was spoilt on purpose"
}

# CHECK_MIRROR_PIN names one pin whose shapes are mirrored in memory to the
# opposite edge (bist_en from the north edge to the south), to show that the
# edge check fails on that pin alone
if {[info exists ::env(CHECK_MIRROR_PIN)] && $::env(CHECK_MIRROR_PIN) ne ""} {
  set bterm [$block findBTerm $::env(CHECK_MIRROR_PIN)]
  if {$bterm eq "NULL"} {
    puts "Error: no pin $::env(CHECK_MIRROR_PIN) to mirror"
    exit 1
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set low_x [$box xMin]
      set low_y [$box yMin]
      set high_x [$box xMax]
      set high_y [$box yMax]
      if {$low_y == [$die yMin] || $high_y == [$die yMax]} {
        lassign [list [expr {[$die yMin] + [$die yMax] - $high_y}] [expr {[$die yMin] + [$die yMax] - $low_y}]] low_y high_y
      } else {
        lassign [list [expr {[$die xMin] + [$die xMax] - $high_x}] [expr {[$die xMin] + [$die xMax] - $low_x}]] low_x high_x
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer $low_x $low_y $high_x $high_y
    }
  }
  puts "note pin $::env(CHECK_MIRROR_PIN) was mirrored to the opposite edge on purpose"
}

# Outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
# CHECK_CORE (width and height in um) stands in for the core of the database,
# to show that the outline figures fail on a wrong outline
if {[info exists ::env(CHECK_CORE)] && $::env(CHECK_CORE) ne ""} {
  lassign $::env(CHECK_CORE) core_width core_height
  puts "note the core was set to $core_width x $core_height um on purpose"
}
if {$level eq "vdec_top"} {
  set aspect [expr {$core_width / $core_height}]
  if {abs($aspect - 1.5) > 0.02} {
    fail [format "core aspect %.3f, want 1.5" $aspect]
  } else {
    pass [format "core aspect %.3f" $aspect]
  }
} else {
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  if {abs($die_width - 1214.0) > 30.0 || abs($die_height - 1452.0) > 30.0} {
    fail [format "partition outline %.1f x %.1f um, want about 1214 x 1452" $die_width $die_height]
  } else {
    pass [format "partition outline %.1f x %.1f um" $die_width $die_height]
  }
}

# Flat utilization
proc synth_area {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $text -> total]} {
    error "no chip area in $report"
  }
  return $total
}
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$level eq "vdec_top"} {
  set top_sram 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set top_sram [expr {$top_sram + [master_area $master]}]
    }
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *vdec_idwt_slow.lib $lib]} {
      set stream [open $lib]
      regexp {cell \("?vdec_idwt"?\) \{\s*area\s*:\s*([0-9.]+)} [read $stream] -> partition_area
      close $stream
    }
  }
  set row_store [expr {4 * [master_area [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]]}]
  set idwt_report [file normalize $::env(REPORTS_DIR)/../../vdec_idwt/reports/synth_stat.txt]
  set top_cells [expr {[synth_area $::env(REPORTS_DIR)/synth_stat.txt] - $top_sram - $partition_area}]
  set idwt_cells [expr {[synth_area $idwt_report] - $row_store}]
  set sram_area [expr {$top_sram + $row_store}]
  set utilization [expr {100.0 * ($top_cells + $idwt_cells + $sram_area) / ($core_width * $core_height)}]
  set figures [format "top cells %.0f um2, partition cells %.0f um2, SRAMs %.0f um2" $top_cells $idwt_cells $sram_area]
  if {abs($utilization - 53.0) > 3.0} {
    fail [format "flat utilization %.1f%%, want 53%% (%s)" $utilization $figures]
  } else {
    pass [format "flat utilization %.1f%% (%s)" $utilization $figures]
  }
}

# CHECK_ONLY=outline ends here with the outline figures on one line
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY) eq "outline"} {
  if {$level eq "vdec_top" && $partition_area <= 0} {
    fail "no area for vdec_idwt in SLOW_LIB_FILES, so the top cells still hold the partition"
  }
  if {$level eq "vdec_top"} {
    set figures [format "core %.2f x %.2f um, aspect %.3f, flat utilization %.1f%%" $core_width $core_height $aspect $utilization]
  } else {
    set figures [format "outline %.1f x %.1f um" $die_width $die_height]
  }
  puts "outline $level $::env(CHECK_STAGE): $figures, [expr {$failures ? "$failures failures" : "passed"}]"
  exit [expr {$failures ? 1 : 0}]
}

# Macros
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set before $failures
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is [$inst getOrient], only R0 and MX are allowed"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set keep_x [expr {[$box xMin] - [ord::microns_to_dbu $halo_x] + 1}]
  set keep_y [expr {[$box yMin] - [ord::microns_to_dbu $halo_y] + 1}]
  set keep_ux [expr {[$box xMax] + [ord::microns_to_dbu $halo_x] - 1}]
  set keep_uy [expr {[$box yMax] + [ord::microns_to_dbu $halo_y] - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_ux && [$row_box xMax] > $keep_x && [$row_box yMin] < $keep_uy && [$row_box yMax] > $keep_y} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros in R0 or MX, fixed, inside the core, keep-outs clear"
}

# Vias on SRAM supply pins
proc supply_vias {block net_name box} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
        lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}
set bare 0
set sram_pins 0
foreach inst $macros {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[$mterm getName] is on no supply net"
      continue
    }
    set vias [supply_vias $block [$net getName] $box]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        incr sram_pins
        set low_x [expr {$origin_x + [$shape xMin]}]
        set high_x [expr {$origin_x + [$shape xMax]}]
        if {[$inst getOrient] eq "MX"} {
          set low_y [expr {$origin_y + $height - [$shape yMax]}]
          set high_y [expr {$origin_y + $height - [$shape yMin]}]
        } else {
          set low_y [expr {$origin_y + [$shape yMin]}]
          set high_y [expr {$origin_y + [$shape yMax]}]
        }
        set landed 0
        foreach via $vias {
          lassign $via via_low_x via_low_y via_high_x via_high_y
          if {$via_high_x > $low_x && $via_low_x < $high_x && $via_high_y > $low_y && $via_low_y < $high_y} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          if {$bare < 3} {
            puts [format "     no via on %s/%s at (%.2f %.2f) - (%.2f %.2f)" [$inst getName] [$mterm getName] \
              [um $low_x] [um $low_y] [um $high_x] [um $high_y]]
          }
          incr bare
        }
      }
    }
  }
}
if {$bare} {
  fail "$bare of $sram_pins SRAM supply pin shapes carry no via"
} else {
  pass "all $sram_pins SRAM supply pin shapes carry a via"
}

# Grid connectivity
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "$net_name grid is not connected ($message)"
  } else {
    pass "$net_name grid connected"
  }
}

# Pins on their edges
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} break
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      switch $side {
        left { set on [expr {[$box xMin] == [$die xMin]}] }
        right { set on [expr {[$box xMax] == [$die xMax]}] }
        top { set on [expr {[$box yMax] == [$die yMax]}] }
        bottom { set on [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$on} {
        fail "pin $name is not on the $side edge"
        incr misplaced
      }
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > [[[$db getTech] findLayer $top_layer] getRoutingLevel]} {
        fail "pin $name lies on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
if {!$misplaced} { pass "pins on their edges" }

# Routing layers
set highest [[[$db getTech] findLayer $top_layer] getRoutingLevel]
if {[[[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $highest} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), above $top_layer"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} { incr high_shapes }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes supply shapes above $top_layer"
} else {
  pass "routing within $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supplies up to $top_layer"
}

# Scan chains
# Each chain is traced from its scan_in port, through any repair buffers
# and the delay cells of hold repair, which a routed database has on some
# scan inputs.
proc next_load {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} { return [list flop $inst [$inst findITerm Q]] }
    if {$pin eq "D" && $master eq "sg13g2_dllrq_1"} { return [list latch $inst [$inst findITerm Q]] }
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> port]} {
      return [list block $inst [$inst findITerm "scan_out\[$port\]"]]
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} { lappend buffers [$inst findITerm X] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { return [list port $bterm NULL] }
  }
  if {$depth < 16} {
    foreach output $buffers {
      if {[$output getNet] eq "NULL"} continue
      set found [next_load [$output getNet] [expr {$depth + 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}
set block_lengths {}
if {[info exists ::env(SCAN_BLOCKS)]} {
  foreach {master_name chain_file} $::env(SCAN_BLOCKS) {
    set stream [open $chain_file]
    foreach line [split [string trim [read $stream]] "\n"] { dict set block_lengths $master_name [lindex $line 0] [lindex $line 1] }
    close $stream
  }
}
set lengths {}
set block_parts {}
set reached 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set block_part 0
  set last {}
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_load $net] kind object output
    if {$kind eq "" || $kind eq "port"} {
      set end [expr {$kind eq "port" ? [$object getName] : ""}]
      break
    }
    if {$kind eq "flop"} { incr length; set last [$object getName]; incr reached }
    if {$kind eq "block"} {
      regexp {\[(\d+)\]} [[$output getMTerm] getName] -> port
      set part [dict get $block_lengths [[$object getMaster] getName] $port]
      incr length $part
      incr block_part $part
      set last ""
    }
    set net [$output getNet]
    if {$net eq "NULL"} break
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ([expr {$end eq "" ? "open" : $end}])"
  }
  if {[string match {*meta*} $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
  lappend block_parts $block_part
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
if {$reached != $scan_flops} {
  fail "[expr {$scan_flops - $reached}] of $scan_flops scan flops are on no chain"
}
# Chain lengths
# A chain holding only a partition chain longer than the common level may be longer.
if {[llength $lengths]} {
  set total [tcl::mathop::+ {*}$lengths]
  set level [expr {double($total) / [llength $lengths]}]
  for {set round 0} {$round < [llength $lengths]} {incr round} {
    set fixed 0
    set open_chains 0
    foreach part $block_parts {
      if {$part >= $level} { incr fixed $part } else { incr open_chains }
    }
    if {$open_chains} { set level [expr {double($total - $fixed) / $open_chains}] }
  }
  set uneven 0
  foreach length $lengths part $block_parts {
    set expected [expr {max($part, $level)}]
    if {abs($length - $expected) > 0.1 * $expected + 2} { incr uneven }
  }
  if {$uneven} {
    fail "$uneven chains stray more than 10% from the level of [format %.0f $level] flops"
  } else {
    pass [format "%d chains of %d to %d flops (level %.0f), %d scan flops here" [llength $lengths] \
      [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $level $scan_flops]
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
