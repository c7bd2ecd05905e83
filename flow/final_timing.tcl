# Final timing at both corners

source [file join [file dirname [info script]] timing_summary.tcl]

# Read the extracted wires into each corner on its own
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
timing_summary "Final, extracted parasitics" $report
area_summary $report
close $report

# Append the worst paths of each corner
foreach {corner delay} {slow max fast min} {
  report_checks -scenes $corner -path_delay $delay -group_path_count 2 -fields {slew cap fanout} \
    -digits 1 >> $::env(REPORTS_DIR)/6_final_timing.rpt
}
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/6_final_timing.rpt

set channel [open $::env(REPORTS_DIR)/6_final_timing.rpt]
for {set line 0} {$line < 7} {incr line} {
  puts [gets $channel]
}
close $channel
