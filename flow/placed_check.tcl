# Checks after global placement

set block [ord::get_db_block]
set faults {}

# Save the placement as DEF, for the checks and for other tools
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# Check that every endpoint is timed
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend faults "unconstrained endpoints"
}

# Read each mode's constraints again with recording queries and silent commands.
# A query that finds nothing, unless it asks to be quiet, or an exception without a path, is a fault.
namespace eval ::sdc_audit {
  variable faults {}
  variable file ""

  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    proc $command {args} [string map [list COMMAND $command] {
      set found [::COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::sdc_audit::faults "$::sdc_audit::file: COMMAND $args matches nothing"
      }
      return $found
    }]
  }

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_input_delay set_output_delay set_load set_driving_cell set_case_analysis
                   set_timing_derate set_max_transition set_max_fanout set_max_capacitance
                   set_clock_groups set_disable_timing set_propagated_clock} {
    proc $command {args} {}
  }

  # Look for a late path under each exception; a hold-only exception covers the same paths
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} [string map [list COMMAND $command] {
      set query {}
      foreach word $args {
        if {[info exists option]} {
          lappend query $option $word
          unset option
        } elseif {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
          set option $word
        }
      }
      if {[catch {::find_timing_paths {*}$query -path_delay max -unconstrained} paths] || ![llength $paths]} {
        lappend ::sdc_audit::faults "$::sdc_audit::file: COMMAND $args has no path"
      }
    }]
  }
}

set constraints [glob [file join [file dirname [file normalize [info script]]] .. constraints *.sdc]]
foreach sdc $constraints {
  set ::sdc_audit::file [file tail $sdc]
  if {[catch {namespace eval ::sdc_audit [list source $sdc]} message]} {
    lappend ::sdc_audit::faults "[file tail $sdc]: $message"
  }
}
lappend faults {*}$::sdc_audit::faults
puts "placed check: read [llength $constraints] constraint files, [llength $::sdc_audit::faults] faults"

# Check that each macro is fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "placed check: [llength $macros] macros"

# Check that every supply pin is on its net and that each grid is one piece.
# Cells reach the rails only once legal, so the detailed placement checks that part.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

# Fail the stage on any fault
foreach fault $faults {
  puts "placed check: $fault"
}
if {[llength $faults]} {
  utl::error FLW 941 "placed check: [llength $faults] faults"
}
puts "placed check: passed"
