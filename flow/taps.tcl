# Tap cells

source $::env(WORK_HOME)/floorplan/floorplan.tcl

# Tap every row, cut round the macros by the keep-out
tapcell \
  -distance $floorplan_tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $floorplan_halo \
  -halo_width_y $floorplan_halo

# Give a channel too narrow for the keep-out rows of its own, for the SRAM clock buffers and the hold
# buffers of the macro inputs. A channel row is 2.3 um long, so one tap at its west end keeps every
# site far within the kit's tap distance, and the kit's end cap is that same tap cell.
if {[info exists floorplan_channel_halo]} {
  set block [ord::get_db_block]
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
    set site [$row getSite]
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_x0 [ord::microns_to_dbu [lindex $floorplan_core 0]]
  set core_y0 [ord::microns_to_dbu [lindex $floorplan_core 1]]
  set halo [ord::microns_to_dbu $floorplan_channel_halo]
  set count 0
  foreach channel $floorplan_channels {
    lassign [lmap value $channel { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set row_x0 [expr {$core_x0 + (($x0 + $halo - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($x1 - $halo - $row_x0) / $site_width}]
    set y [expr {$core_y0 + (($y0 - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
    for {} {$y + $row_height <= $y1} {incr y $row_height} {
      set orient [dict get $orients $y]
      odb::dbRow_create $block CHANNEL_ROW_$count $site $row_x0 $y $orient HORIZONTAL $sites $site_width
      set inst [odb::dbInst_create $block $tap CHANNEL_TAP_$count]
      $inst setOrient $orient
      $inst setLocation $row_x0 $y
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "taps: $count channel rows of [expr {$sites * $site_width / 1000.0}] um, one tap each"
}

# Spare cells, placed once the taps stand
source $::env(SPARES_TCL)
