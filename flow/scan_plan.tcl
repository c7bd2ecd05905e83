# Scan chain order along the clock tree

# Find the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the clock port behind a clock pin and the nearest clock gate on the way
proc clock_path {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gate]
}

# Order a walk from the last point taken to the nearest entry left, entries led by x and y
proc nearest_walk {entries x_name y_name} {
  upvar $x_name last_x $y_name last_y
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $entries]} {incr index} {
      lassign [lindex $entries $index] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set entry [lindex $entries $best]
    lassign $entry last_x last_y
    lappend order $entry
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# Find the centre of a list of entries led by x and y
proc centre {entries} {
  set x_sum 0
  set y_sum 0
  foreach entry $entries {
    incr x_sum [lindex $entry 0]
    incr y_sum [lindex $entry 1]
  }
  set size [llength $entries]
  return [list [expr {$x_sum / $size}] [expr {$y_sum / $size}]]
}

# Never end a chain on a synchronizer's first stage
proc end_off_synchronizer {order} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *stage1_q* [[lindex $order $end] getName]]} {
    incr end -1
  }
  set keeper [lindex $order $end]
  return [linsert [lreplace $order $end $end] end $keeper]
}

# Cut a clock's flops into chains of equal length, gate by gate and leaf by leaf, from entries of
# x, y, flop, clock gate and leaf. Hold repair buffers about one scan hop in four between two gates'
# trees and one in fourteen between two leaves of a gate, and none within a leaf. Flops on no gate
# are grouped by stripe west to east, so that no chain runs across the core.
proc plan_clock_chains {flops count} {
  set sorted [lsort -integer -index 0 $flops]
  set total [llength $sorted]
  set groups [dict create]
  for {set index 0} {$index < $total} {incr index} {
    set entry [lindex $sorted $index]
    set gate [lindex $entry 3]
    if {$gate eq ""} {
      set gate "stripe [expr {$index * $count / $total}]"
    }
    dict lappend groups $gate $entry
  }

  # Take the groups by their centres in stripes west to east, up one stripe and down the next
  set centres {}
  dict for {gate members} $groups {
    lappend centres [concat [centre $members] [list $gate [llength $members]]]
  }
  set stripes {}
  set stripe {}
  set taken 0
  foreach entry [lsort -integer -index 0 $centres] {
    lappend stripe $entry
    incr taken [lindex $entry 3]
    if {$taken * $count >= $total * ([llength $stripes] + 1)} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  if {[llength $stripe]} {
    lappend stripes $stripe
  }

  # Walk each group leaf by leaf, and each leaf flop by flop
  set order {}
  set x 0
  set y 0
  set direction -increasing
  foreach stripe $stripes {
    foreach entry [lsort -integer $direction -index 1 $stripe] {
      set leaves [dict create]
      foreach flop [dict get $groups [lindex $entry 2]] {
        dict lappend leaves [lindex $flop 4] $flop
      }
      set points {}
      dict for {leaf members} $leaves {
        lappend points [concat [centre $members] [list $leaf]]
      }
      set leaf_x $x
      set leaf_y $y
      foreach point [nearest_walk $points leaf_x leaf_y] {
        foreach flop [nearest_walk [dict get $leaves [lindex $point 2]] x y] {
          lappend order [lindex $flop 2]
        }
      }
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [end_off_synchronizer [lrange $order $first $last]]
  }
  return $chains
}
