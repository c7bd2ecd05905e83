# Hand-off views of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(HANDOFF_CORNER)

# Write the abstract in a session with no timing loaded
if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: wrote [file tail $::env(HANDOFF_LEF)]"
  exit
}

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
write_timing_model -library_name balingen_mmu_$corner -cell_name balingen_mmu $::env(HANDOFF_LIB)
puts "handoff: wrote [file tail $::env(HANDOFF_LIB)]"
