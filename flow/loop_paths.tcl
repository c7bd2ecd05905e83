# Worst paths of the two one-cycle loops and of the clock-gate enables

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Report one path ending in each loop's registers at the slow corner
proc loop_path {title pattern} {
  set ends [get_pins -hierarchical $pattern]
  if {[llength $ends] == 0} {
    puts "FAIL loop paths: $title matches no register pin ($pattern)"
    exit 1
  }
  puts "loop paths: $title, [llength $ends] endpoints"
  report_checks -corner slow -path_delay max -to $ends -format full -fields {fanout cap slew} -digits 1
}

loop_path "admission loop (E2 counters)" {u_admission.current_*/D}
loop_path "scheduler pick loop" {u_scheduler.pick_*/D}

# Say where the worst clock-gate enable stands
puts "loop paths: worst clock-gate enable"
report_checks -corner slow -path_delay max -to [get_pins */ENA] -format full -digits 1
