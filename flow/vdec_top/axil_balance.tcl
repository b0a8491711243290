# AXI clock root delayed to the core clock's register arrival
# The AXI tree is small and clocks its registers well before the core tree,
# and the two are timed as one clock, so every crossing would miss hold by the
# difference. Delay cells at the root line the two means up at the slow corner.
set block [ord::get_db_block]
set db [ord::get_db]
set corner slow
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set max_cells 12

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc register_mean {clock corner} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 751 "No $corner arrival for the registers of $clock"
  }
  return [dict get $means $corner]
}

set port [$block findBTerm axil_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 752 "axil_clk port or its net not found"
}
set root_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y

set lag [expr {[register_mean clk $corner] - [register_mean axil_clk $corner]}]
set added 0
set step 0.0
while {$lag > $step / 2 && $added < $max_cells} {
  # Each new cell goes in right behind the port, ahead of the earlier ones
  set cell [odb::dbInst_create $block $delay_master axil_clk_delay_$added]
  set net [odb::dbNet_create $block axil_clk_delayed_$added]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $root_net
  [$cell findITerm X] connect $net
  $cell setLocation $port_x $port_y
  $cell setPlacementStatus PLACED
  incr added

  set previous $lag
  set lag [expr {[register_mean clk $corner] - [register_mean axil_clk $corner]}]
  set step [expr {$previous - $lag}]
  if {$step <= 0} {
    utl::error FLW 753 "A delay cell on axil_clk did not delay its registers"
  }
}
global_connect
utl::info FLW 754 [format "axil_clk: %d delay cells, registers %.3f ns behind clk's mean (%s)" $added [expr {-$lag * 1e9}] $corner]
