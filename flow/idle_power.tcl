# Idle power of a final layout from a simulated activity window

set final $::env(IDLE_POWER_FINAL)
set vcd $::env(IDLE_POWER_VCD)
set cycles $::env(IDLE_POWER_CYCLES)

proc fail {message} {
  puts "idle power: FAIL $message"
  exit 1
}

# Check the window before loading the layout
if {![file exists $vcd] || [file size $vcd] == 0} {
  fail "no activity window: $vcd is missing or empty"
}

# Find the clock ports' codes in the header, under the bench's instance of the block
set scope_path [split $::env(IDLE_POWER_SCOPE) /]
set scopes {}
set codes [dict create]
set time_unit ""
set stream [open $vcd r]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$timescale} { set time_unit [lrange $words 1 end-1] }
    {$scope} { lappend scopes [lindex $words 2] }
    {$upscope} { set scopes [lrange $scopes 0 end-1] }
    {$var} {
      if {$scopes eq $scope_path && [lindex $words 4] in {core_clk mac_clk}} {
        dict set codes [lindex $words 4] [lindex $words 3]
      }
    }
    {$enddefinitions} { break }
  }
}
foreach clock {core_clk mac_clk} {
  if {![dict exists $codes $clock]} {
    close $stream
    fail "the window has no $clock under $::env(IDLE_POWER_SCOPE)"
  }
}
set scale [dict create fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6]
if {![regexp {^(\d+)\s*(fs|ps|ns|us)$} [join $time_unit ""] -> multiple unit]} {
  close $stream
  fail "cannot read the window's time scale '$time_unit'"
}
set tick_ps [expr {$multiple * [dict get $scale $unit] * 1e12}]

# Pass over the initial values, then count each clock's value changes and the last time
set first_time ""
while {[gets $stream line] >= 0} {
  if {$first_time eq "" && [regexp {^#(\d+)$} $line -> time]} {
    set first_time $time
  } elseif {[string trim $line] eq {$end}} {
    break
  }
}
set last_time $first_time
set edges [dict create core_clk 0 mac_clk 0]
set patterns [dict map {clock code} $codes { regsub -all {[^A-Za-z0-9]} $code {\\&} }]
set rest ""
while {![eof $stream]} {
  set chunk $rest[read $stream 16777216]
  set cut [string last "\n" $chunk]
  if {$cut < 0 || [eof $stream]} {
    set rest ""
  } else {
    set rest [string range $chunk [expr {$cut + 1}] end]
    set chunk [string range $chunk 0 $cut]
  }
  dict for {clock pattern} $patterns {
    dict incr edges $clock [regexp -all -line "^\[01\]$pattern\[ \r\]*\$" $chunk]
  }
  set times [regexp -all -inline -line {^#(\d+)[ \r]*$} $chunk]
  if {[llength $times] > 0} {
    set last_time [lindex $times end]
  }
}
close $stream
if {$first_time eq ""} {
  fail "the window has no time stamp"
}
set window_ps [expr {($last_time - $first_time) * $tick_ps}]
puts [format "idle power: window of %.3f ns with %d core_clk and %d mac_clk edges" [expr {$window_ps / 1e3}] \
  [dict get $edges core_clk] [dict get $edges mac_clk]]
if {[dict get $edges core_clk] == 0 || [dict get $edges mac_clk] == 0 || $window_ps <= 0} {
  fail "the window holds no clock edge"
}

# Layout, typical cells, the macros' views with zero power, parasitics and constraints
read_db $final/6_final.odb
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(IDLE_POWER_MACRO_LIBS) {
  read_liberty $lib
}
read_spef $final/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(IDLE_POWER_SDC)
set_propagated_clock [all_clocks]

# Each clock must run at its constrained period within 1%, over the whole window
foreach clock {core_clk mac_clk} {
  set period [get_property [get_clocks $clock] period]
  set seen [expr {2.0 * $window_ps / [dict get $edges $clock]}]
  if {abs($seen - $period) > 0.01 * $period} {
    fail [format "%s runs at %.1f ps in the window, not at its period of %.1f ps" $clock $seen $period]
  }
}
set core_cycles [expr {[dict get $edges core_clk] / 2}]
if {abs($core_cycles - $cycles) > 1} {
  fail "the window holds $core_cycles core cycles, not $cycles"
}

# Annotate the window, the bench's instance being the block
puts "idle power: reading $vcd, scope $::env(IDLE_POWER_SCOPE)"
if {[catch {with_output_to_variable vcd_log {read_vcd -scope $::env(IDLE_POWER_SCOPE) $vcd}} message]} {
  fail "read_vcd: $message"
}
puts [string trim $vcd_log]
if {![regexp {Annotated (\d+) pin activities} $vcd_log -> annotated] || $annotated == 0} {
  fail "read_vcd annotated no pin"
}

# Count the cells' connected pins by where their activity comes from. The ungated clock tree (root
# buffers, gate and register clock pins) keeps the clock definitions' activity, which the window's
# clocks were held to above.
set origins [dict create vcd 0 clock 0]
set pins 0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[$pin net] eq "NULL"} {
    continue
  }
  incr pins
  dict incr origins [lindex [get_property $pin activity] 2]
}
set from_vcd [dict get $origins vcd]
set share [expr {$pins == 0 ? 0.0 : 100.0 * $from_vcd / $pins}]
set others [lmap {origin count} $origins {
  if {$origin eq "vcd" || $count == 0} continue
  format "%d from %s" $count [expr {$origin eq "clock" ? "the clock definitions" : "origin $origin"}]
}]
set pins_line [format "idle power: %d of %d cell pins (%.1f%%) take their activity from the window, %s" \
  $from_vcd $pins $share [join $others ", "]]
puts $pins_line
set least $::env(IDLE_POWER_MIN_SHARE)
if {$share < $least} {
  fail [format "only %.1f%% of the cell pins take their activity from the window, under %s%%" $share $least]
}

# Power of the cells, by group in W
if {[catch {with_output_to_variable power_text {report_power -digits 5}} message]} {
  fail "report_power: $message"
}
set power [dict create]
foreach line [split $power_text "\n"] {
  if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$} $line -> group internal switching leakage total]} {
    set values [list $internal $switching $leakage $total]
    if {[llength [lmap value $values { if {![string is double -strict $value]} continue; set value }]] == 4} {
      dict set power $group $values
    }
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $power $group]} {
    fail "cannot read the $group row of report_power"
  }
}
set sum 0.0
foreach group {Sequential Combinational Clock Macro Pad} {
  if {[dict exists $power $group]} {
    set sum [expr {$sum + [lindex [dict get $power $group] 3]}]
  }
}
set total [lindex [dict get $power Total] 3]
if {$total <= 0 || abs($sum - $total) > 0.01 * $total} {
  fail "report_power's groups add up to $sum W, not to its total of $total W"
}

# The macros counted whole, at the specification's figure for each
set bank_figure [dict get {fakeram_256x64 4.0 fakeram7_256x34 2.75} $::env(BANK_MACRO)]
set macro_figures [list $::env(BANK_MACRO) $bank_figure fakeregfile_32x46 1.5]
set macros_mw 0.0
set macro_lines {}
foreach {master figure} $macro_figures {
  set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
  set macros_mw [expr {$macros_mw + $count * $figure}]
  lappend macro_lines [format "  %-26s %2d x %.2f mW %10.2f" $master $count $figure [expr {$count * $figure}]]
}
set cells_mw [expr {$total * 1e3}]
set block_mw [expr {$cells_mw + $macros_mw}]

# Write the report: the table, then report_power as it stands
set name $::env(IDLE_POWER_NAME)
set summary [format "idle power: %s %.2f mW (cells %.2f mW, macros %.2f mW) over %s cycles" \
  $name $block_mw $cells_mw $macros_mw $cycles]
set report [open $::env(IDLE_POWER_REPORT) w]
puts $report "Idle power of $name: clocks running, no traffic after reset"
puts $report ""
puts $report [format "Layout %s, typical Liberty (TT), %s, propagated clocks" $final [file tail $::env(IDLE_POWER_SDC)]]
puts $report [format "Window %s, %s core cycles: %.3f ns with %d core_clk and %d mac_clk edges" $vcd $cycles \
  [expr {$window_ps / 1e3}] [dict get $edges core_clk] [dict get $edges mac_clk]]
puts $report [string map {"idle power: " ""} $pins_line]
puts $report ""
puts $report [format "  %-26s %10s %10s %10s %10s" group "internal" "switching" "leakage" "total (mW)"]
foreach {group label} {Clock clock Sequential registers Combinational combinational Macro "macro pins" Total cells} {
  lassign [dict get $power $group] internal switching leakage group_total
  puts $report [format "  %-26s %10.3f %10.3f %10.3f %10.3f" $label [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$group_total * 1e3}]]
}
puts $report ""
puts $report "Macros at the specification's figures"
puts $report [join $macro_lines "\n"]
puts $report ""
puts $report $summary
puts $report ""
puts $report [string trimright $power_text]
close $report
puts $summary
