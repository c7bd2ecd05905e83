# Power grid

source $::env(WORK_HOME)/floorplan/floorplan.tcl
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Follow the cell rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Keep the straps on the signal layers narrow and sparse
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

# Feed the logic through an M8 and M9 mesh
set logic_height [expr {$floorplan_bank_row_y - $core_y0}]
set logic_straps [expr {int(($logic_height - 4.0) / 20.0) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0 \
  -number_of_straps $logic_straps

# Widen and tighten M8 over the bank row, which draws several times the logic's current density
set row_pitch 8.0
set row_spacing 1.6

# The ECC derivative's row draws 5.9 W/mm2 against 4.6, so its pairs stand 6 um apart, the least
# that M8's widest strap (2.0 um) allows with the 1.0 um spacing that such wide straps need
if {$::env(BANK_MACRO) eq "fakeram7_256x34"} {
  set row_pitch 6.0
  set row_spacing 1.0
}
set row_room [expr {$core_y1 - $floorplan_bank_row_y - 1.0 - (4.0 + $row_spacing)}]
set bank_straps [expr {int($row_room / $row_pitch + 1e-6) + 1}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing $row_spacing -pitch $row_pitch \
  -offset [expr {$logic_height + 1.0}] -number_of_straps $bank_straps

# Feed the channels' own rows through an M5 pair in the middle of each channel
if {[info exists floorplan_channel_halo]} {
  lassign [lindex $floorplan_channels 0] channel_x0 - channel_x1
  set channel_pitch [expr {[lindex $floorplan_channels 1 0] - $channel_x0}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $channel_pitch \
    -offset [expr {($channel_x0 + $channel_x1) / 2 - 0.156 - $core_x0}] \
    -number_of_straps [llength $floorplan_channels]
}

# Give M9 the widest strap, since each one crosses the bank row
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 20.0 -offset 6.0

# Join the layers; space the M6-M7 and M8-M9 cuts for the deck's via spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 rails with dense M5 straps.
# The grid's keep-out is half the rows' keep-out, so the last rail beside a macro still meets a strap.
set sram_halo [expr {$floorplan_halo / 2}]
define_pdn_grid -macro -name sram -voltage_domains CORE \
  -cells [list $::env(BANK_MACRO) fakeregfile_32x46] \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
