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

# ECN revision: the ramp and mark paths, and no path from the ECN registers into either loop
if {[info exists ::env(LOOP_PATHS_ECN)] && $::env(LOOP_PATHS_ECN)} {
  loop_path "ECN ramp (E1 multiply)" {u_ecn.e2_ramp*/D}
  loop_path "ECN mark (E2 compare to the post register)" {u_admission.enq_post_descriptor[63]*/D}

  set start_pattern {u_ecn.*/CLK}
  if {[info exists ::env(LOOP_PATHS_ECN_FROM)]} {
    set start_pattern $::env(LOOP_PATHS_ECN_FROM)
  }
  set ecn_starts [get_pins -hierarchical $start_pattern]
  set loop_ends [concat [get_pins -hierarchical {u_admission.current_*/D}] [get_pins -hierarchical {u_scheduler.pick_*/D}]]
  set into_loops [find_timing_paths -from $ecn_starts -to $loop_ends -path_delay max -unconstrained]
  puts "loop paths: [llength $into_loops] paths from [llength $ecn_starts] registers ($start_pattern) into [llength $loop_ends] loop register inputs"
  if {[llength $into_loops] != 0} {
    puts "FAIL loop paths: an ECN register reaches a loop register"
    exit 1
  }
}

# ECC derivative: the refill's hold flags, set from the syndrome's test for zero at the return
# edge, and each bank's pop check in front of its list head
if {[info exists ::env(LOOP_PATHS_ECC)] && $::env(LOOP_PATHS_ECC)} {
  loop_path "ECC refill hold flags (syndrome test to the per-queue flags)" {u_scheduler.gen_queue*.u_queue_head.check_hold*/D}
  loop_path "ECC pop check (bank read to the list head)" {u_desc_store.gen_bank*.u_bank_ctrl.u_free_list.list_head*/D}
}
