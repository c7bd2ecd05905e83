# Floorplan set-up

# Bar the platform's dont-use cells before the floorplan's sizing, as the later stages do
set_dont_use $::env(DONT_USE_CELLS)
