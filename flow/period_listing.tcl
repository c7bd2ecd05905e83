# Endpoints under zero at another core period

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] layer_rc.tcl]

# Read the functional constraints again at the period in CORE_PERIOD_PS, on the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "period listing: core_clk at [get_property [get_clocks core_clk] period] ps"

# Name the group of each endpoint
source [file join [file dirname [info script]] path_groups.tcl]

# List each failing endpoint at the slow corner, setup and hold
set report [open $::env(REPORTS_DIR)/period_listing.rpt w]
foreach {check delay corner} {setup max slow hold min fast} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set groups [dict create]
  foreach path $paths {
    dict lappend groups [endpoint_group $path] $path
  }
  puts $report "$check at $corner: [llength $paths] endpoints under zero"
  foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set total 0.0
    foreach path $members {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex $members 0] slack]
    puts $report [format "  %-40s %6d endpoints  worst %8.1f ps  total %10.1f ps" $group [llength $members] $worst $total]
  }
  foreach group [lsort [dict keys $groups]] {
    puts $report "$check, $group:"
    foreach path [dict get $groups $group] {
      puts $report [format "  %8.1f  %s <- %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $report

# Show the worst path of each loop and of the enables in full
foreach {title pattern} {"admission loop" u_admission.current_*/D "scheduler pick loop" u_scheduler.pick_*/D \
  "clock-gate enable" */ENA} {
  puts "period listing: worst $title path"
  report_checks -corner slow -path_delay max -to [get_pins -hierarchical $pattern] -format full -fields {fanout cap} -digits 1
}
