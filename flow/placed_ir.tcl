# Static IR drop of the placed design

set report_file $::env(REPORTS_DIR)/placed_ir.rpt
set voltage 0.7

# Load the placed design at the typical corner, where sign-off takes power
read_db $::env(RESULTS_DIR)/3_place.odb
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# Read the bump feed points of the sign-off configuration, a source file per rail
set stream [open $::env(IR_BUMPS)]
set bumps [read $stream]
close $stream
foreach net {VDD VSS} volts [list $voltage 0.0] {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\\]" $bumps -> points]} {
    puts "placed IR: FAIL no sources of $net in $::env(IR_BUMPS)"
    exit 1
  }
  set sources($net) $::env(REPORTS_DIR)/placed_ir_$net.vsrc
  set stream [open $sources($net) w]
  foreach {match x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points] {
    puts $stream "$x, $y, 2.0, $volts"
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# Spread the logic's power by each cell's own at a uniform activity, scaled to the figure given.
# The register clock pins draw a fixed part at ideal clocks, so the activity alone cannot reach it.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
set scene [sta::cmd_scene]
set macro_masters [list $::env(BANK_MACRO) fakeregfile_32x46]
set cell_powers {}
set computed 0.0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  set power [lindex [sta::instance_power $cell $scene] 3]
  lappend cell_powers [get_full_name $cell] $power
  set computed [expr {$computed + $power}]
}
set scale [expr {$::env(IR_LOGIC_MW) * 1e-3 / $computed}]
foreach {name power} $cell_powers {
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
set logic [expr {$computed * $scale * 1e3}]
puts [format "placed IR: logic %.2f mW, %.2f mW at activity 0.1 scaled by %.3f" $logic [expr {$computed * 1e3}] $scale]

# Count each macro at its figure, whatever its views say
set macro_mw 0.0
foreach {master figure} [list $::env(BANK_MACRO) $::env(IR_BANK_MW) fakeregfile_32x46 1.5] {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$figure * 1e-3}]
    set macro_mw [expr {$macro_mw + $figure}]
  }
}
puts [format "placed IR: macros %.2f mW" $macro_mw]

# Solve each rail and find its worst node
set report [open $report_file w]
puts $report [format "Placed IR drop at TT (%.2f V): logic %.2f mW, macros %.2f mW" $voltage $logic $macro_mw]
puts $report "Feed points: $::env(IR_BUMPS)"
foreach net {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/placed_ir_$net.csv
  analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltages
  set supply [expr {$net eq "VDD" ? $voltage : 0.0}]
  set worst 0.0
  set where {}
  set stream [open $voltages r]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y value
    set drop [expr {abs($value - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $stream
  set summary [format "placed IR: %s worst drop %.2f mV (%.2f%% of %.2f V) at %s" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $voltage}] $voltage $where]
  puts $report $summary
  puts $summary
}
close $report
