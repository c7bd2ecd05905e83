# Tap cells

source $::env(WORK_HOME)/floorplan/floorplan.tcl

# Tap every row, cut round the macros by the keep-out
tapcell \
  -distance $floorplan_tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $floorplan_halo \
  -halo_width_y $floorplan_halo

# Spare cells, placed once the taps stand
source $::env(SPARES_TCL)
