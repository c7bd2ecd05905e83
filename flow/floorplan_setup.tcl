# Floorplan set-up

# Bar the platform's dont-use cells before the floorplan's sizing, as the later stages do
set_dont_use $::env(DONT_USE_CELLS)

# Hold the revision bits' tie cells, which the tie fan-out repair would otherwise replace
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_config.g_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_cells
  }
}
if {$revision_cells != 16} {
  utl::error FLW 952 "floorplan: $revision_cells revision tie cells, not 16"
}
puts "floorplan: $revision_cells revision tie cells held"
