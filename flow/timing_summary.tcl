# Timing summary by corner

# Print setup and hold WNS, TNS and failing endpoints of each corner
proc timing_summary {title {channel stdout}} {
  puts $channel $title
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
      }
      set worst [lindex [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set wns [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
      puts $channel [format "%-5s %-6s WNS %8s ps  TNS %10.1f ps  failing %d" \
        $corner $check $wns $total [llength $ends]]
    }
  }
}

# Print cell area and the plan's utilization: cells and taps over the core less the macros
proc area_summary {{channel stdout}} {
  set block [ord::get_db_block]
  set cells 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $channel [format "cells %d, cell area %.0f um2, utilization %.1f%% of core less macros, %.1f%% with macros" \
    $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
