# Detailed route result

source [file join [file dirname [info script]] timing_summary.tcl]

# Count the router's remaining markers from its report
set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
}

set report [open $::env(REPORTS_DIR)/5_route_check.rpt w]
puts $report "router markers: $markers"
area_summary $report
close $report
puts "route check: $markers router markers"
