# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]

# Place the cells roughly, since the pins are fixed and the flow skips this placement
log_cmd global_placement -skip_io -density [place_density_with_lb_addon]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order the chains along the clock gates where the revision asks for it, else in stripes
set along_tree [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock"}]
if {$along_tree} {
  source [file join [file dirname [info script]] scan_plan.tcl]
}

# Sort the scan flops by clock
set flops(core_clk) {}
set flops(mac_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }

  # Leave the spare flops off the chains
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    utl::error FLW 931 "scan: [$inst getName] is clocked from '$clock', not core_clk or mac_clk"
  }
  lassign [$inst getLocation] x y
  set entry [list $x $y $inst]

  # Leave the leaf open until the tree stands
  if {$along_tree} {
    lappend entry [lindex [clock_path [$inst findITerm CLK]] 1] ""
  }
  lappend flops($clock) $entry
}

# Split a clock's flops into stripes west to east, each chain up one half and down the other
proc plan_chains {flops count} {
  set sorted [lsort -integer -index 0 $flops]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]
    set order [lmap entry [concat $up $down] { lindex $entry 2 }]

    # Never end a chain on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *stage1_q* [[lindex $order $end] getName]]} {
      incr end -1
    }
    set keeper [lindex $order $end]
    set order [linsert [lreplace $order $end $end] end $keeper]
    lappend chains $order
  }
  return $chains
}

# Join a chain from its scan input port to its scan output port
proc stitch {block db index chain} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Take the tie cell off the scan output and drive it from the last flop
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch eleven chains on core_clk and one on mac_clk
set planner [expr {$along_tree ? "plan_clock_chains" : "plan_chains"}]
set chains [concat [$planner $flops(core_clk) 11] [$planner $flops(mac_clk) 1]]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  stitch $block $db $index $chain
  puts "scan: chain $index has [llength $chain] flops"
  puts $report "chain $index [llength $chain] [lmap inst $chain { $inst getName }]"
  incr index
}
close $report
