# Metal-only ECO on the base revision's final layout

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_summary.tcl]

# Read the base revision's final layout and constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)/6_final.odb
read_sdc $::env(ECO_IN)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]

proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(ECO_IN)/6_final.spef

set report [open $::env(REPORTS_DIR)/7_metal_eco.rpt w]
timing_summary "metal ECO: base revision's final layout" $report

set block [ord::get_db_block]
set ::touched [dict create]
set ::moved 0
set ::spares_used 0

# Find the net behind an output pin, given as INSTANCE/PIN
proc pin_of {reference} {
  set split [string last / $reference]
  set name [string range $reference 0 [expr {$split - 1}]]
  set pin [string range $reference [expr {$split + 1}] end]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "metal ECO: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "metal ECO: no pin $pin on $name"
  }
  return $iterm
}

proc net_of {source} {
  if {[string match eco_* $source]} {
    set net [[ord::get_db_block] findNet $source]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $source]
    }
    return $net
  }
  set iterm [pin_of $source]
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    utl::error FLW 963 "metal ECO: $source drives no net"
  }
  return [$iterm getNet]
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Move a pin from its net to another, keeping both nets' wiring for the router to redo
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Take a spare cell off its tie net and join its pins as listed
proc eco_spare {name output output_net inputs} {
  if {![string match spare_* $name]} {
    utl::error FLW 964 "metal ECO: $name is not a spare cell"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "metal ECO: no instance $name"
  }
  # Release the cell and its tie net from the hold that kept repair off them
  $inst setDoNotTouch 0
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {![string match *_tie* [$tie getName]]} {
      utl::error FLW 965 "metal ECO: $name/$pin is not on a tie net, so it is taken already"
    }
    $tie setDoNotTouch 0
    move_pin $iterm [net_of $source]
    $tie setDoNotTouch 1
  }
  move_pin [$inst findITerm $output] [net_of $output_net]
  incr ::spares_used
}

# Move a load from the net of its present driver to a new net
proc eco_move {load driver net} {
  set iterm [pin_of $load]
  set expected [net_of $driver]
  if {[$iterm getNet] ne $expected} {
    utl::error FLW 966 "metal ECO: $load is on [[$iterm getNet] getName], not on the net of $driver"
  }
  move_pin $iterm [net_of $net]
  incr ::moved
}

# Hand a net from one driver to another, here the other tie cell of a revision bit
proc eco_swap_driver {old new} {
  set from [pin_of $old]
  set to [pin_of $new]
  set net [$from getNet]
  foreach iterm [list $from $to] {
    [$iterm getInst] setDoNotTouch 0
  }
  $from disconnect
  set spare_net [$to getNet]
  if {$spare_net ne "NULL"} {
    $to disconnect
    if {[llength [$spare_net getITerms]] == 0 && [llength [$spare_net getBTerms]] == 0} {
      odb::dbNet_destroy $spare_net
    }
  }
  $to connect $net
  touch $net
  foreach iterm [list $from $to] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# Make the connections, then route what they touched
global_route -start_incremental
source $::env(ECO_CONNECTIONS)
foreach {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "metal ECO: $::spares_used spare cells joined, $::moved loads moved, [dict size $::touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_metal_eco_drc.rpt -verbose 0
check_antennas

# Extract and report the changed layout
set out $::env(ECO_OUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
read_extraction $out/6_final.spef
timing_summary "metal ECO: after the change" $report

# Tabulate the worst setup and hold slack through each changed net at both corners
puts $report "metal ECO: worst slack through each new net (ps)"
puts $report [format "%-28s %10s %10s %10s %10s" net "SS setup" "SS hold" "FF setup" "FF hold"]
foreach net [lsort [dict keys $::touched]] {
  if {![string match eco_* $net]} {
    continue
  }
  set row [list $net]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_nets $net] -scenes $corner -path_delay $delay \
        -group_path_count 1 -sort_by_slack] 0]
      lappend row [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
  }
  puts $report [format "%-28s %10s %10s %10s %10s" {*}$row]
}
area_summary $report
close $report
orfs_write_db $out/6_final.odb
write_sdc $out/6_final.sdc
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]

# Append the worst setup path through the far clear at SS
report_checks -scenes slow -path_delay max -through [get_nets eco_clear_n_007*] \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/7_metal_eco.rpt
