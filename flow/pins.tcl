# Pin placement

source $::env(WORK_HOME)/floorplan/floorplan.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Put side pins on horizontal layers and south pins on vertical ones; the north edge gets none
set layers(west) {M4 M6}
set layers(east) {M4 M6}
set layers(south) {M5 M7}

# Spread each group evenly over its span, alternating two layers
foreach group $floorplan_pin_groups {
  lassign $group edge low high patterns
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $matched]} {
      utl::error FLW 901 "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_right $along] }
      south { set location [list $along 0] }
    }
    set layer [lindex $layers($edge) [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $edge edge from $low to $high um"
}

# Fail on any port that no group placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "pins: [$bterm getName] has no place"
  }
}
