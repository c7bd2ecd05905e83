# Routed ECO for the last setup and hold misses

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]

# Time the routed database on its extracted wires, each corner on its own
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(RESULTS_DIR)/6_final.spef

# Time the resets' assertion through the synchronizers' clears, which the timer leaves out by default,
# where the revision asks, so that those paths are repaired against their bound like any other
if {[info exists ::env(ECO_RESET_ARCS)] && $::env(ECO_RESET_ARCS) eq "1"} {
  set ::sta_preset_clear_arcs_enabled 1
}

# Count the ends under the ECO's setup or hold margin at either corner; both margins are 0 unless given
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
proc missed_ends {setup_margin hold_margin} {
  set count 0
  foreach delay {max min} margin [list $setup_margin $hold_margin] {
    incr count [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]]
  }
  return $count
}

set report [open $::env(REPORTS_DIR)/7_eco.rpt w]
timing_summary "ECO: routed database before the ECO" $report
set missed [missed_ends $setup_margin $hold_margin]
puts $report "ECO: $missed ends under the margins of $setup_margin ps for setup and $hold_margin ps for hold"

# The final layout goes to its own folder under the names that the GDS step and sign-off read
set out $::env(ECO_OUT)
if {$missed == 0} {
  puts $report "ECO: nothing to repair, the routed database is the final layout"
  foreach suffix {odb sdc def v spef} {
    file copy -force $::env(RESULTS_DIR)/6_final.$suffix $out/6_final.$suffix
  }
} else {
  # Hold the routed cells in place while the repair's cells are legalized
  set block [ord::get_db_block]
  set routed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend routed_cells [$inst getName]
    }
  }

  # Repair on the extracted wires, padding only the ends under the margins, then route what changed.
  # Cells are found again by name, since a resized cell may be a new object.
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
  set held {}
  foreach name $routed_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Extract again and report
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/6_final.spef
  read_extraction $out/6_final.spef
  timing_summary "ECO: after the ECO" $report
  puts $report "ECO: [missed_ends $setup_margin $hold_margin] ends still under the margins"
  orfs_write_db $out/6_final.odb
  orfs_write_sdc $out/6_final.sdc
  write_def $out/6_final.def
  write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
}
area_summary $report
close $report
