# The group of a timing path, named by its endpoint and startpoint: a crossing between the two
# clocks, the admission or pick loop, a clock-gate enable, a port, the bank crossbar (one end in
# the descriptor store and the other outside it), else the unit of its endpoint
proc endpoint_group {path} {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set start_clock [get_property $path startpoint_clock]
  if {$start_clock ne "" && [get_name $start_clock] ne $end_clock} {
    return "crossing"
  }
  if {[string match u_admission.current_* $end]} {
    return "admission loop"
  }
  if {[string match u_scheduler.pick_* $end]} {
    return "scheduler pick loop"
  }
  if {[string match */ENA $end]} {
    return "clock-gate enable"
  }
  if {[string first / $end] < 0 || [string first / $start] < 0} {
    return "port"
  }
  if {[string match u_desc_store.* $end] != [string match u_desc_store.* $start]} {
    return "bank crossbar"
  }
  return "register, [lindex [split $end .] 0]"
}
