# SRAM clock leaves and timing repair after the clock tree

source [file join [file dirname [info script]] timing_summary.tcl]
set block [ord::get_db_block]

# Find the drivers of register clock pins that no clock gate feeds
proc ungated_leaf_drivers {block} {
  set drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  set ungated {}
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set free 1
    while {$inst ne ""} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set free 0
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set free 0
        break
      }
      set upper ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [$iterm getInst]
        }
      }
      set inst $upper
    }
    if {$free} {
      lappend ungated $name
    }
  }
  return $ungated
}

# Give each SRAM clock pin its own copy of the nearest ungated leaf buffer, fed from that buffer's
# input, so the macro is clocked with the registers around it
set leaves [ungated_leaf_drivers $block]
puts "cts: [llength $leaves] ungated leaf drivers"
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach name $leaves {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf [$block findInst $best]
  set leaf_input [[$leaf findITerm A] getNet]

  set name sram_clock_leaf_$index
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $leaf_input
  [$buffer findITerm Y] connect $output
  $iterm connect $output

  # Place it just outside the macro's pin edge; legalization finds the site
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu 2.5]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [[$leaf getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $inst_name/$pin_name on $name, a copy of $best at [format %.1f [ord::dbu_to_microns $best_distance]] um"
  incr index
}
global_connect
detailed_placement

# Read the functional constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Move a copy's input up the tree, one buffer at a time, while that brings its SRAM pin nearer
# the registers' mean arrival at the slow corner. The copies stand far from their leaves at the
# channels' north ends and drive 25 fF each, so on a leaf's input they come late.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sram_pin_arrival {iterm} {
  estimate_parasitics -placement
  set loads [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]
  return [get_property $loads arrival_max_rise]
}

set register_pins [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
estimate_parasitics -placement
set sum 0.0
foreach pin $register_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $register_pins]}]
puts [format "cts: registers' mean arrival %.1f ps at the slow corner" $mean]

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set buffer [driver_of [$iterm getNet]]
  set input [$buffer findITerm A]
  set arrival [sram_pin_arrival $iterm]
  while {1} {
    set net [$input getNet]
    set upper [driver_of $net]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    set moved [sram_pin_arrival $iterm]
    if {abs($moved - $mean) >= abs($arrival - $mean)} {
      $input disconnect
      $input connect $net
      break
    }
    set arrival $moved
  }
  puts [format "cts: %s/%s at %.1f ps, fed from %s" $inst_name $pin_name [sram_pin_arrival $iterm] \
    [[$input getNet] getName]]
}

# Time the scan enable and the chains for hold too, so that hold repair covers shift mode.
# Their setup belongs to the 10 ns shift period, so it is left out at the functional one.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Time the removal at the reset synchronizers as shift mode does, from a reset that leaves at
# its clock's mean arrival. Functional mode bounds the resets by a maximum delay alone.
set_multicycle_path -hold -reset_path 0 -from [get_ports {core_rst_n mac_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival mac_clk] -min 0 [get_ports mac_rst_n]

estimate_parasitics -placement
timing_summary "cts: after the tree, before repair"
report_clock_skew -digits 1

# Free the kit's hold delay cells where a revision asks for them. They are barred with the other
# weak cells, but give more delay than a BUFx2 in less area.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) { string cat */ $cell }]]
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the stage
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
timing_summary "Clock tree stage, placement estimates" $report
area_summary $report
close $report
timing_summary "cts: after repair"
report_clock_skew -digits 1
report_clock_latency -digits 1
area_summary
write_def $::env(RESULTS_DIR)/4_cts.def
