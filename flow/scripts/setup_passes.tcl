# Setup repair in passes (VDEC_SETUP_PASSES), shared by the step after the
# tree (post_cts.tcl) and the ECO on the routed database (eco.tcl).
#   sizing     repair_timing without buffering
#   buffering  repair_timing with buffering
#   unchain    take back chains of sg13g2_buf_1 rebuffer cells
#   unchain-tails  take back every rebuffer cell (any sg13g2_buf_* size)
#              that another rebuffer cell drives, so that each chain keeps
#              its head
# The buffering pass strings sg13g2_buf_1 rebuffer cells in chains (15 in a
# row on the top's worst path after the tree, 1.5 ns of delay on a net with
# one load); the unchain pass removes every such cell that drives or is
# driven by another one, so that the sizing pass after it starts without them.

proc ::vdec_rebuffer_chain {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match "*rebuffer*" [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set dinst [$driver getInst]
      if {[string match "*rebuffer*" [$dinst getName]] && [[$dinst getMaster] getName] eq "sg13g2_buf_1"} {
        lappend names [$inst getName] [$dinst getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Chained rebuffer cells of any drive strength, each chain's head aside.
# The sizing passes make some of a chain's sg13g2_buf_1 cells sg13g2_buf_2,
# so the size is not asked. The head stays, since it is what the resizer put
# there first: it keeps the net's other loads off the critical branch. On
# the partition's global route, taking the heads out too left ev_sat at
# -0.59 ns on placement estimates where it had met (run record of the
# partition's rebuffer chains).
proc ::vdec_rebuffer_chain_tails {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match "*rebuffer*" [$inst getName]]} continue
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set dinst [$driver getInst]
      if {[string match "*rebuffer*" [$dinst getName]] \
            && [string match "sg13g2_buf_*" [[$dinst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

# The cells of the given names as timer instances; remove_buffers with an
# empty or unmatched argument strips every buffer, the clock tree too, so
# each name must be exactly one instance
proc ::vdec_buffer_insts {names} {
  set insts {}
  foreach name $names {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
      utl::error FLW 820 "Rebuffer cell $name not found by the timer"
    }
    lappend insts $inst
  }
  return $insts
}

# After the unchain pass the level's parasitics are estimated again with
# estimate_parasitics and the given arguments; with none (the ECO, on
# extracted parasitics) the resizer's own update of the changed nets stands.
proc ::vdec_setup_passes {passes {estimate -placement}} {
  foreach pass $passes {
    if {$pass eq "sizing"} {
      repair_timing_helper -setup -skip_buffering
    } elseif {$pass eq "buffering"} {
      repair_timing_helper -setup
    } elseif {$pass eq "unchain"} {
      set names [::vdec_rebuffer_chain]
      puts "unchain: [llength $names] chained sg13g2_buf_1 rebuffer cells"
      # remove_buffers with no argument would strip every buffer, the tree too
      if {[llength $names] > 0} {
        remove_buffers {*}$names
        if {[llength $estimate] > 0} { estimate_parasitics {*}$estimate }
      }
    } elseif {$pass eq "unchain-tails"} {
      set names [::vdec_rebuffer_chain_tails]
      puts "unchain-tails: [llength $names] chained rebuffer cells behind a chain's head"
      if {[llength $names] > 0} {
        remove_buffers {*}[::vdec_buffer_insts $names]
        if {[llength $estimate] > 0} { estimate_parasitics {*}$estimate }
      }
    } else {
      utl::error FLW 760 "Unknown setup pass $pass in VDEC_SETUP_PASSES"
    }
  }
}
