# Hand-off views of the final layout

read_db $::env(RESULTS_DIR)/6_final.odb
set step $::env(HANDOFF_STEP)

# Write the abstract in a session with no timing loaded
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: wrote [file tail $::env(HANDOFF_LEF)]"
  exit
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Load this corner's Liberty alone, the macros' typical views included.
# With both corners in one session the fast view takes the slow clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# Read the extracted wires before the constraints, so port budgets count from the routed tree
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the model of the whole block
if {$step eq "model"} {
  write_timing_model -library_name balingen_mmu_${mode}_$corner -cell_name balingen_mmu $::env(HANDOFF_LIB)
  puts "handoff: wrote [file tail $::env(HANDOFF_LIB)]"
  exit
}

# Under the project's own constraints, record for the stand-alone constraints each clock's mean
# arrival at the registers, and the early and late arrival at the register that the port budgets
# count from; then the port timing that the read-back compares with the model's
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] end]
  with_output_to_variable text [list report_arrival -digits 6 $reference]
  if {[scan [string range $text [string first "($name ^) r " $text] end] "($name ^) r %f:%f" early late] != 2} {
    error "handoff: no rising arrival of $name at [get_full_name $reference]"
  }
  puts $arrivals [format "%s %.3f %.3f %.3f %s" $name [mean_clock_arrival $name] $early $late [get_full_name $reference]]
}
close $arrivals
source [file join [file dirname [info script]] .. handoff port_timing.tcl]
port_timing $::env(HANDOFF_PORTS)
puts "handoff: wrote [file tail $::env(HANDOFF_ARRIVALS)] and [file tail $::env(HANDOFF_PORTS)]"
