# Spare cell islands

source $::env(WORK_HOME)/floorplan/floorplan.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Island contents, one list per placement row, each row with its own tie cell
set spare_rows {
  {TIELOx1 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 NAND3x1 NOR3x1 AND4x1}
  {TIELOx1 AO22x1 AOI22x1 OAI22x1 XOR2x1 BUFx4 BUFx4 SDFHx1 SDFHx1}
}
set spare_columns 5
set spare_rows_of_islands 3

# Find the logic area: the core below the bank row's keep-out
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
set bank_bottom $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set bank_bottom [expr {min($bank_bottom, $y)}]
  }
}
set logic_y1 [expr {$bank_bottom - $floorplan_halo}]
puts "spares: logic area $core_x0 $core_y0 $core_x1 $logic_y1"

# Find the placement row that holds a point, and the cells already in it
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  utl::error FLW 951 "spares: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

proc taken_spans {block row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend spans [list [$other xMin] [$other xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Move a span east, site by site, until it is clear of every placed cell
proc free_x {spans x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x $x1
        set moved 1
      }
    }
  }
  return $x
}

# Place one row of an island from a west end, inputs tied low
proc place_row {db block name row_index masters x_center y} {
  set row [row_at $block $x_center $y]
  set site [[$row getSite] getWidth]
  set row_x0 [[$row getBBox] xMin]
  set width 0
  foreach master $masters {
    incr width [[$db findMaster ${master}_ASAP7_75t_R] getWidth]
  }
  set x [expr {$x_center - $width / 2}]
  set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
  set x [free_x [taken_spans $block $row] $x $width]
  if {$x + $width > [[$row getBBox] xMax]} {
    utl::error FLW 953 "spares: no room for $name row $row_index"
  }
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]

  set tie_net [odb::dbNet_create $block ${name}_tie$row_index]
  set count 0
  foreach master $masters {
    set cell [$db findMaster ${master}_ASAP7_75t_R]
    set kind [string tolower [regsub {x[0-9p]+$} $master {}]]
    set inst [odb::dbInst_create $block $cell ${name}_${kind}_${row_index}_$count]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT" || $master eq "TIELOx1"} {
        $iterm connect $tie_net
      }
    }

    # Keep repair off every spare but the flops, which the tree builder refuses when held
    if {![string match SDFH* $master]} {
      $inst setDoNotTouch 1
    }
    incr x [$cell getWidth]
    incr count
  }
  $tie_net setDoNotTouch 1
  return $count
}

# Split an island row that is longer than the room into rows that fit, each with its own tie cell
proc fitted_rows {db rows room} {
  set fitted {}
  foreach masters $rows {
    set row {}
    set width 0
    foreach master $masters {
      set cell_width [[$db findMaster ${master}_ASAP7_75t_R] getWidth]
      if {[llength $row] > 1 && $width + $cell_width > $room} {
        lappend fitted $row
        set row {TIELOx1}
        set width [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]
      }
      lappend row $master
      incr width $cell_width
    }
    lappend fitted $row
  }
  return $fitted
}

# Lay the islands on an even grid over the logic area, two rows each
set pitch_x [expr {($core_x1 - $core_x0) / $spare_columns}]
set pitch_y [expr {($logic_y1 - $core_y0) / $spare_rows_of_islands}]
set total 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set island_row 0} {$island_row < $spare_rows_of_islands} {incr island_row} {
    set name spare_i$column$island_row
    set x [ord::microns_to_dbu [expr {$core_x0 + ($column + 0.5) * $pitch_x}]]
    set y [ord::microns_to_dbu [expr {$core_y0 + ($island_row + 0.5) * $pitch_y}]]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set placed 0
    foreach masters $spare_rows index {0 1} {
      incr placed [place_row $db $block $name $index $masters $x [expr {$y + $index * $row_height}]]
    }
    puts "spares: $name with $placed cells at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    incr total $placed
  }
}

# Add an island in each strip beside the bank row, where the grid above does not reach.
# A strip narrower than an island row, as beside the ECC derivative's longer row, takes it in three rows.
set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set halo [ord::microns_to_dbu $floorplan_halo]
set strips [list \
  [list [ord::microns_to_dbu $core_x0] [expr {[lindex $banks 0 0] - $halo}]] \
  [list [expr {[lindex $banks end 1] + $halo}] [ord::microns_to_dbu $core_x1]]]
set y [ord::microns_to_dbu [expr {($bank_bottom + $core_y1) / 2}]]
set islands [expr {$spare_columns * $spare_rows_of_islands}]
set tap_width [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]
foreach strip $strips index {0 1} {
  lassign $strip x0 x1
  set strip_rows [fitted_rows $db $spare_rows [expr {$x1 - $x0 - 2 * $tap_width}]]
  set placed 0
  set row_index 0
  foreach masters $strip_rows {
    incr placed [place_row $db $block spare_s$index $row_index $masters [expr {($x0 + $x1) / 2}] \
      [expr {$y + $row_index * $row_height}]]
    incr row_index
  }
  puts "spares: spare_s$index with $placed cells at [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns $y]"
  incr total $placed
  incr islands
}
puts "spares: $total spare cells in $islands islands"

# Place the revision bits' tie cells in pairs beside the west-centre island, near the configuration
# read logic, so that a metal change swaps each bit over a short wire
set revision_cells [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match u_config.g_revision* [$inst getName]]} continue
  set inst
}]]
set x [ord::microns_to_dbu [expr {$core_x0 + 0.5 * $pitch_x}]]
set y [ord::microns_to_dbu [expr {$core_y0 + 1.5 * $pitch_y}]]
set row [row_at $block $x [expr {$y - 2 * $row_height}]]
set site [[$row getSite] getWidth]
set width 0
foreach inst $revision_cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {$x - $width / 2}]
set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
set x [free_x [taken_spans $block $row] $x $width]
foreach inst $revision_cells {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
puts "spares: [llength $revision_cells] revision tie cells placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$row getBBox] yMin]]"
