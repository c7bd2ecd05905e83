# Floorplan result

# Save the floorplan as DEF, for the checks and for other tools
write_def $::env(RESULTS_DIR)/2_floorplan.def

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
