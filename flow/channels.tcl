# Bank channel blockages

source $::env(WORK_HOME)/floorplan/floorplan.tcl
set block [ord::get_db_block]

# Keep logic out of the channels during global placement, so their routing stays free
foreach channel $floorplan_channels {
  lassign [lmap value $channel { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts "channels: soft blockage $channel"
}
