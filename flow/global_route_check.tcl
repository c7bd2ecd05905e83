# Global route result

source [file join [file dirname [info script]] timing_summary.tcl]

# Save the routed placement as DEF, for the congestion picture
write_def $::env(RESULTS_DIR)/5_1_grt.def

# Report timing on global-route parasitics, area and the scan enable's tree
set report [open $::env(REPORTS_DIR)/5_global_route_check.rpt w]
timing_summary "Global route stage, global-route estimates" $report
area_summary $report
set scan_enable [get_nets -of_objects [get_ports scan_en]]
puts $report "scan_en drives [llength [get_pins -of_objects $scan_enable -filter {direction == input}]] pins directly"
close $report

set channel [open $::env(REPORTS_DIR)/5_global_route_check.rpt]
puts [read $channel]
close $channel
