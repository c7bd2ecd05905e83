# Paths from each reset pin's assertion to the outputs that it clears, at one corner

# One corner a session: with both corners loaded, the fast scene takes slow delays
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(RESET_PATHS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(RESET_PATHS_SDC)
set_propagated_clock [all_clocks]

# The outputs that each reset clears at its assertion, from the RTL, and how: "gate" where the
# reset pin itself gates the output, else the clear pin of the reset synchronizer flop whose
# output gates it. enq_ready and rsp_valid take both, so that a pulse between two clock edges
# holds them low until the synchronized reset ends. RESET_PATHS_EXTRA adds entries of the same
# form, for the failing case.
set expected {
  core_rst_n enq_ready     gate
  core_rst_n enq_ready     {u_core_reset_sync.stage2_q*/RESETN}
  core_rst_n rsp_valid     gate
  core_rst_n rsp_valid     {u_core_reset_sync.stage2_q*/RESETN}
  core_rst_n deq_valid     {u_core_reset_sync.stage2_q*/RESETN}
  core_rst_n crd_out_valid {u_credit.u_mac.u_core_reset_sync.stage2_q*/RESETN}
  mac_rst_n  crd_out_valid {u_mac_reset_sync.stage2_q*/RESETN}
}
if {[info exists ::env(RESET_PATHS_EXTRA)]} {
  lappend expected {*}$::env(RESET_PATHS_EXTRA)
}

# The table and any failure go to the log and the report, the paths in full to the report alone
set report [open $::env(RESET_PATHS_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
set failures {}
proc fail {message} {
  lappend ::failures $message
  say "FAIL reset paths: $message"
}

# The worst path from the reset pin's fall to the output's fall, with any further arguments
proc assertion_path {reset output args} {
  lindex [find_timing_paths -fall_from [get_ports $reset] -fall_to [get_ports $output] {*}$args \
    -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1] 0
}

foreach {reset output how} $expected {
  foreach port [list $reset $output] {
    if {[llength [get_ports -quiet $port]] == 0} {
      fail "no port $port"
    }
  }
}
if {[llength $failures] != 0} {
  close $report
  exit 1
}

# A gate on the pin: the path must exist without passing a flop's asynchronous clear
foreach {reset output how} $expected {
  if {$how eq "gate" && [assertion_path $reset $output] eq ""} {
    fail "$reset does not reach $output through gates alone"
  }
}

# From here the timer passes from a flop's asynchronous clear to its output
set sta_preset_clear_arcs_enabled 1
set async_pins [all_registers -async_pins]

set names [dict create slow SS fast FF]
say [format "reset paths: %s (%s), core_clk %.0f ps, %s, %s/6_final.spef, propagated clocks" [dict get $names $corner] \
  $corner [get_property [get_clocks core_clk] period] [file tail $::env(RESET_PATHS_SDC)] [file tail $::env(RESULTS_DIR)]]
say "reset paths: in ps the output's late arrival after the reset pin falls, the path's required time (bound) and slack"
say [format "  %-10s %-13s %-6s %7s %7s %7s  %-16s %-19s %s" reset output corner delay bound slack start end through]

set worst [dict create]
set details {}
foreach {reset output how} $expected {
  set via {}
  if {$how ne "gate"} {
    set through [get_pins -quiet $how]
    if {[llength $through] == 0} {
      fail "$how matches no pin, for $reset to $output"
      continue
    }
    if {[assertion_path $reset $output -through $through] eq ""} {
      fail "$reset does not reach $output through [get_full_name $through]"
      continue
    }
    set via [list -through $through]
  }
  set path [assertion_path $reset $output {*}$via]
  if {$path eq ""} {
    continue
  }
  set delay [sta::time_sta_ui [$path data_arrival_time]]
  if {[$path is_unconstrained]} {
    set bound "-"
    set slack "-"
  } else {
    set bound [format %.1f [sta::time_sta_ui [$path data_required_time]]]
    set slack [format %+.1f [get_property $path slack]]
  }
  set cleared {}
  foreach point [$path points] {
    if {[lsearch -exact $async_pins [$point pin]] >= 0} {
      lappend cleared [get_full_name [$point pin]]
    }
  }
  if {[llength $cleared] == 0} {
    set cleared [list "gates only"]
  }
  say [format "  %-10s %-13s %-6s %7.1f %7s %7s  %-16s %-19s %s" $reset $output $corner $delay $bound $slack \
    "$reset fall" "$output fall" [join $cleared ", "]]
  if {$slack ne "-" && $slack < 0} {
    fail "$reset reaches $output [format %.1f [expr {-$slack}]] ps after its bound at $corner"
  }
  if {![dict exists $worst $reset] || $delay > [lindex [dict get $worst $reset] 0]} {
    dict set worst $reset [list $delay $output $bound $slack]
  }
  lappend details $reset $output
}

# No other output may fall with a reset than those listed
foreach reset [lsort -unique [lmap {name out how} $expected { set name }]] {
  set listed [lmap {name out how} $expected { if {$name ne $reset} continue; set out }]
  foreach path [find_timing_paths -fall_from [get_ports $reset] -to [all_outputs] -path_delay max -unconstrained \
      -group_path_count 1000 -endpoint_path_count 1] {
    set output [get_full_name [$path pin]]
    if {$output ni $listed} {
      fail "$reset also reaches $output, which the list of cleared outputs lacks"
    }
  }
}

foreach reset [lsort [dict keys $worst]] {
  lassign [dict get $worst $reset] delay output bound slack
  say [format "worst %s %s: %.1f ps to %s (bound %s ps, slack %s ps)" $reset $corner $delay $output $bound $slack]
}

# Each path in full, in the report alone, after a blank line
puts $report ""
foreach {reset output} $details {
  with_output_to_variable text [list report_checks -fall_from [get_ports $reset] -fall_to [get_ports $output] \
    -path_delay max -unconstrained -format full -fields {fanout cap slew} -digits 1]
  puts $report $text
}
close $report

if {[llength $failures] != 0} {
  puts "reset paths: FAIL, [llength $failures] failures at $corner"
  exit 1
}
puts "reset paths: PASS at $corner, [llength $details] paths"
