# Repeaters on long clock-tree wires

# The tree builder ends each branch in a star from one buffer to sinks that can lie 200 um
# and more away. Routed on M4 and M5, such wires reached 518 ps of slew at ring-clock leaf
# inputs and 439 ps at core-clock leaf inputs with global-route parasitics (probe x2). Each
# group of loads farther than CLOCK_REPEAT_DISTANCE from its net's driver gets a buffer
# half-way, and a second pass takes up what is still too long. The balance that follows
# measures the arrivals with the repeaters in place.
set repeat_cell $::env(CLOCK_REPEAT_CELL)
set repeat_distance $::env(CLOCK_REPEAT_DISTANCE)
set repeat_group 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0

proc repeat_point { object } {
  lassign [$object getAvgXY] found x y
  if { !$found } {
    lassign [[$object getInst] getLocation] x y
  }
  return [list $x $y]
}

for { set pass 1 } { $pass <= 2 } { incr pass } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [repeat_point $driver] dx dy
    # Loads far from the driver, with their places in um
    set far {}
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [repeat_point $load] lx ly
      set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
      if { $distance > $repeat_distance } {
        lappend far [list $load [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
      }
    }
    # Group the far loads that lie within repeat_group of the group's first load
    while { [llength $far] > 0 } {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry load lx ly
        if { abs($lx - $fx) + abs($ly - $fy) <= $repeat_group } {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach entry $group {
        lassign $entry load lx ly
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        set pin [sta::find_pin $name]
        if { $pin == "NULL" } {
          utl::error FLW 995 "Clock repeaters: no timing pin $name."
        }
        lappend pins $pin
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set x [expr {($cx + double($dx) / $dbu) / 2.0}]
      set y [expr {($cy + double($dy) / $dbu) / 2.0}]
      insert_buffer -buffer_cell $repeat_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clock_repeat_${repeaters}_ -net_name clock_repeat_net_${repeaters}_
      incr repeaters
    }
  }
  # The new nets are clock nets too, for the second pass
  foreach net [$block getNets] {
    if { [string match clock_repeat_net_* [$net getName]] } {
      $net setSigType CLOCK
    }
  }
}
utl::info FLW 996 "Clock repeaters added: $repeaters, for loads over $repeat_distance um from their driver."
