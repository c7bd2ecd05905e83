# Scan chains in clock tree order

source [file join [file dirname [info script]] scan_plan.tcl]
set block [ord::get_db_block]

# Sort the scan flops by clock, with their clock gate and leaf
set flops(core_clk) {}
set flops(mac_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [clock_path $clock_pin] clock gate
  if {![info exists flops($clock)]} {
    utl::error FLW 961 "scan order: [$inst getName] is clocked from '$clock', not core_clk or mac_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst $gate [[net_driver [$clock_pin getNet]] getName]]
}

# Follow each scan input port through its buffers to the net at the first scan input
set heads {}
for {set index 0} {$index < 12} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next ""
          break
        }
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$net eq "NULL"} {
    utl::error FLW 962 "scan order: scan_in\[$index\] reaches no scan input"
  }
  lappend heads $net
}

# Follow each scan output port back through its buffers to the input that the last flop drives.
# Stop at a buffer whose input net feeds other logic too: repair may have shared a buffer between
# the scan output and the flop's own loads, and moving that buffer's input would take them along.
proc input_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set tails {}
for {set index 0} {$index < 12} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
    if {[input_loads $net] > 1} {
      break
    }
  }
  if {$driver eq "" || $tail eq ""} {
    utl::error FLW 963 "scan order: scan_out\[$index\] is not buffered from a scan flop"
  }
  lappend tails $tail
}

# Join the flops again, and keep the nets that lose a scan input
set chains [concat [plan_clock_chains $flops(core_clk) 11] [plan_clock_chains $flops(mac_clk) 1]]
set dropped {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains head $heads tail $tails {
  set previous $head
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net ne $previous} {
      lappend dropped [$net getName]
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the scan output's buffer from the last flop
  if {[$tail getNet] ne $previous} {
    lappend dropped [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
  }
  puts "scan order: chain $index has [llength $chain] flops"
  puts $report "chain $index [llength $chain] [lmap inst $chain { $inst getName }]"
  incr index
}
close $report

# Remove the buffers and inverters that placement's repair put on the old scan hops, once they
# drive nothing
set removed 0
while {[llength $dropped]} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend dropped $input_net
  incr removed
}
puts "scan order: $removed buffers and inverters removed from the old scan hops"

# Go on with the SRAM clock leaves and repair
source [file join [file dirname [info script]] cts_repair.tcl]
