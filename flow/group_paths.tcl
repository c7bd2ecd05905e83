# Worst setup path at SS and hold path at FF of each path group, at global route or on the final layout

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(GROUP_PATHS_STAGE)
if {$stage eq "grt"} {
  # The router's own estimate of each net, as the flow's global route stage times it
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  puts "group paths: FAIL unknown stage $stage (grt or final)"
  exit 1
}
source [file join [file dirname [info script]] path_groups.tcl]

# Every endpoint under the bound, its worst path alone; a group with none under it is named so
set bound $::env(GROUP_PATHS_SLACK_MAX)
set groups {"admission loop" "scheduler pick loop" "clock-gate enable" "port" "crossing" "bank crossbar"}
set report [open $::env(REPORTS_DIR)/group_paths_$stage.rpt w]
foreach {check delay corner} {setup max slow hold min fast} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
  set worst [dict create]
  set count [dict create]
  foreach path $paths {
    set group [endpoint_group $path]
    dict incr count $group
    if {![dict exists $worst $group]} {
      dict set worst $group $path
    }
  }
  puts $report "group paths: $stage, $check at $corner, [llength $paths] endpoints under $bound ps"
  set others {}
  foreach group [lsort [dict keys $worst]] {
    if {[lsearch -exact $groups $group] < 0} {
      lappend others $group
    }
  }
  foreach group [concat $groups $others] {
    if {![dict exists $worst $group]} {
      if {[lsearch -exact $groups $group] >= 0} {
        puts $report [format "  %-34s none under %s ps" $group $bound]
      }
      continue
    }
    set path [dict get $worst $group]
    puts $report [format "  %-34s %6d  worst %7.1f ps  %s <- %s" $group [dict get $count $group] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
}
close $report
