# Worst setup and hold path at each port

# One line a signal port: its name and direction, then for setup and for hold the worst clocked path
# (slack, check or external delay, arrival, all in ps, the clock at its end and the pin at its other end) and
# the worst path under a set_max_delay or set_min_delay (slack); a dash where no such path is timed
proc port_timing {file} {
  set out [open $file w]
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set fields [list [get_full_name $port] $direction]
    foreach delay {max min} {
      set clocked {- - - - -}
      set bounded -
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [port_ps [$end slack]]
        if {[$end is_path_delay]} {
          if {$bounded eq "-" || $slack < $bounded} {
            set bounded $slack
          }
        } elseif {[lindex $clocked 0] eq "-" || $slack < [lindex $clocked 0]} {
          set clock [$end target_clk]
          set clocked [list $slack [port_ps [$end margin]] [port_ps [$end data_arrival_time]] \
            [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}] \
            [get_full_name [expr {$direction eq "input" ? [$end pin] : [$end startpoint]}]]]
        }
      }
      lappend fields {*}$clocked $bounded
    }
    puts $out [join $fields " "]
  }
  close $out
}

proc port_ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
