# Macro placement

source $::env(WORK_HOME)/floorplan/floorplan.tcl
set block [ord::get_db_block]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {block name slot} {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros: $name at $x $y $orientation"
}

# Place the descriptor banks west to east in bank order, a bank's west half ahead of its east half
set banks {}
foreach name [instances_of $block $::env(BANK_MACRO)] {
  lappend banks [list [regsub {\.u_(west|east)$} $name {}] [string match *.u_east $name] $name]
}
set banks [lmap entry [lsort -dictionary -index 0 [lsort -integer -index 1 $banks]] { lindex $entry 2 }]
if {[llength $banks] != [llength $floorplan_bank_slots]} {
  utl::error FLW 911 "macros: [llength $banks] banks for [llength $floorplan_bank_slots] slots"
}
foreach name $banks slot $floorplan_bank_slots {
  place_at $block $name $slot
}

# Place the drop counters south-west and the transmit counters south-east
set counters [instances_of $block fakeregfile_32x46]
set drop [lsearch -all -inline -glob $counters *drop*]
set transmit [lsearch -all -inline -not -glob $counters *drop*]
if {[llength $drop] != 1 || [llength $transmit] != 1} {
  utl::error FLW 912 "macros: cannot tell drop from transmit counters among $counters"
}
place_at $block [lindex $drop 0] $floorplan_drop_counters
place_at $block [lindex $transmit 0] $floorplan_transmit_counters
