# Placed timing

set block [ord::get_db_block]

# Save the placement as DEF and its netlist, for the checks and for equivalence
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Check that every cell reaches the supply grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count what the paths run through
set counts [dict create scan_flops 0 plain_flops 0 clock_gates 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict incr counts scan_flops
  } elseif {[string match DFF* $master]} {
    dict incr counts plain_flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}

# Sum the setup slack of each clock's failing endpoints
proc clock_slack {clock} {
  set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $ends]]
}

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set channel [open $report w]
puts $channel "Placed timing at the $::env(CORNER) corner, with the constraints' derates and uncertainty"
puts $channel "Cells: [dict get $counts scan_flops] scan flops, [dict get $counts plain_flops] other flops, [dict get $counts clock_gates] clock gates"
foreach clock {core_clk mac_clk} {
  lassign [clock_slack $clock] worst total count
  puts $channel [format "%-9s WNS %8.1f ps  TNS %10.1f ps  over %d endpoints" $clock $worst $total $count]
}
close $channel

# Append the worst paths of each clock and of the clock gates
foreach clock {core_clk mac_clk} {
  report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> $report
}
set gate_enables [get_pins -of_objects [get_cells -filter {ref_name =~ ICG*} *] -filter {direction == input}]
report_checks -to $gate_enables -path_delay max -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Print the summary
set channel [open $report]
for {set line 0} {$line < 4} {incr line} {
  puts [gets $channel]
}
close $channel
