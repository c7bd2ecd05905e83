# Clock tree skew and insertion check

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_CHECK_STAGE)
set target $::env(CLOCK_SKEW_TARGET)
puts "clock tree check: $stage.odb, skew target $target ps at the slow corner"
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Time on extracted wires where the stage has them, else on placement estimates
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "clock tree check: extracted wires from $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock tree check: placement estimates"
}

# Collect the sinks of each clock: edge-triggered registers and the SRAM clock pins
set bank_macro fakeram_256x64
if {[info exists ::env(BANK_MACRO)]} {
  set bank_macro $::env(BANK_MACRO)
}
set expected [dict get {fakeram_256x64 12 fakeram7_256x34 20} $bank_macro]
set macros [get_cells -filter "ref_name == $bank_macro || ref_name == fakeregfile_32x46"]
set sram_pins [get_pins -of_objects $macros -filter "is_clock == 1"]
if {[llength $sram_pins] != $expected} {
  puts "FAIL clock tree: [llength $sram_pins] SRAM clock pins, expected $expected"
  exit 1
}

# The slow corner gives each pin's late arrival, the fast corner its early one
set failed 0
foreach clock {core_clk mac_clk} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] register
  }
  foreach pin $sram_pins {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
      dict set sinks [get_full_name $pin] sram
    }
  }
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set low ""
    set high ""
    set sum 0.0
    set times [dict create register {} sram {}]
    dict for {name kind} $sinks {
      set time [get_property [get_pins $name] $property]
      if {$low eq "" || $time < $low} { set low $time; set low_pin $name }
      if {$high eq "" || $time > $high} { set high $time; set high_pin $name }
      set sum [expr {$sum + $time}]
      dict lappend times $kind $time
    }
    set skew [expr {$high - $low}]
    set mean [expr {$sum / [dict size $sinks]}]
    puts [format "%-8s %-4s sinks %5d  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
      $clock $corner [dict size $sinks] $low $high $mean $skew]
    puts "         earliest $low_pin, latest $high_pin"
    foreach {kind label} {register "registers" sram "SRAM clock pins"} {
      set kind_times [dict get $times $kind]
      if {[llength $kind_times]} {
        puts [format "         %-15s %6.1f to %6.1f ps" $label \
          [tcl::mathfunc::min {*}$kind_times] [tcl::mathfunc::max {*}$kind_times]]
      }
    }
    if {$corner eq "slow" && $skew >= $target} {
      puts [format "FAIL clock tree: %s skew %.1f ps at the slow corner, not under the target of %s ps" $clock $skew $target]
      set failed 1
    }
  }
}

if {$failed} {
  exit 1
}
puts "PASS clock tree: skew under $target ps at the slow corner on both clocks"
