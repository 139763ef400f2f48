# The response merge's gating beside its mrsp registers
#
# Each mrsp_flit bit is an OR of the five sources' candidate bits, each gated by that source's
# grant, and the grant comes late: from a sub-bank's rsp_valid through the arbitration. The
# global placer puts the gating cells beside their source queues, since most of their inputs
# come from there, so the grant crossed the band west to the first queue and its gated bit
# came back east to the OR tree (top-p16: 200 ps of grant buffers and 185 um of wire on the
# worst path, runs/sixteenth_pass.rst). Here, after global placement and ahead of the repair,
# the cells from each mrsp_flit register's D pin back to the gating cells move to the
# register, so that the grants' nets stay short and the long wires carry the queues' bits,
# which leave registers, and the sub-banks' outputs. The walk follows nets with one load,
# which stops it at the grants, the send enable and the queues' shared signals; it passes
# buffers without counting them, stops after a cell that reads a partition's output (the
# gating cell, which also selects the queue's head or the arriving flit) and goes at most
# MERGE_PLACE_LEVELS cells deep. Detailed placement then legalizes them.

set merge_levels $::env(MERGE_PLACE_LEVELS)
set merge_block [ord::get_db_block]

proc merge_place_is_buffer { inst } {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# The one combinational driver of a net with a single load, or NULL
proc merge_place_driver { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] != 0 } {
    return "NULL"
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads != 1 || $driver == "NULL" } {
    return "NULL"
  }
  set master [$driver getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    return "NULL"
  }
  # Combinational cells only: no flop, latch or clock gate
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
      return "NULL"
    }
  }
  return $driver
}

# The input nets of a cell
proc merge_place_inputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Whether a cell reads a partition's output, through buffers
proc merge_place_reads_partition { inst } {
  set nets [merge_place_inputs $inst]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [[$driver getMaster] isBlock] } {
        return 1
      }
      if { [merge_place_is_buffer $driver] } {
        lappend nets {*}[merge_place_inputs $driver]
      }
    }
  }
  return 0
}

# The logic cells of the last levels, walking through buffers without counting them
set registers 0
set cells {}
foreach register [$merge_block getInsts] {
  if { ![string match {u_response_merge.mrsp_flit*} [$register getName]] } {
    continue
  }
  set data [$register findITerm D]
  if { $data == "NULL" } {
    utl::error FLW 970 "Register [$register getName] has no D pin."
  }
  incr registers
  set nets [list [$data getNet]]
  for { set level 0 } { $level < $merge_levels } { incr level } {
    set next {}
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set cell [merge_place_driver $net]
      if { $cell == "NULL" } {
        continue
      }
      if { [merge_place_is_buffer $cell] } {
        lappend nets {*}[merge_place_inputs $cell]
        continue
      }
      lappend cells [list $cell $register]
      if { ![merge_place_reads_partition $cell] } {
        lappend next {*}[merge_place_inputs $cell]
      }
    }
    set nets $next
  }
}
if { $registers == 0 } {
  utl::error FLW 970 "No mrsp_flit register found."
}

# The placer's timing buffers ahead of those cells were sized and placed for where the cells
# stood (the first grant's tree ran west to the first queue): take them out, and let the
# repair buffer those nets again
set buffers [dict create]
foreach entry $cells {
  set nets [merge_place_inputs [lindex $entry 0]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getBTerms]] != 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [merge_place_is_buffer $driver]
           && ![dict exists $buffers [$driver getName]] } {
        dict set buffers [$driver getName] 1
        lappend nets {*}[merge_place_inputs $driver]
      }
    }
  }
}
set buffer_names [dict keys $buffers]
if { [llength $buffer_names] } {
  remove_buffers {*}$buffer_names
}

# Move each register, and the cells ahead of it, below the band and east of the data path
# Registers that the placer left in the band, above the data path's north-east corner, drew
# every source's bits into the band's east end, where the global router still had overflow
# after 30 rounds (probe mp3). Below the band the bits from the west can cross the data path
# on M6 and M7.
set data_path [$merge_block findInst $::env(MERGE_PLACE_DATA_PATH)]
if { $data_path == "NULL" } {
  utl::error FLW 970 "No instance $::env(MERGE_PLACE_DATA_PATH)."
}
set dbu [$merge_block getDbUnitsPerMicron]
set data_path_box [$data_path getBBox]
set x_min [expr { [$data_path_box xMax] + 2 * $dbu }]
set y_max [expr { [$data_path_box yMax] - 4 * $dbu }]
set targets [dict create]
foreach entry $cells {
  lassign $entry cell register
  set name [$register getName]
  if { ![dict exists $targets $name] } {
    lassign [$register getLocation] x y
    set target [list [expr { max($x, $x_min) }] [expr { min($y, $y_max) }]]
    dict set targets $name $target
    $register setLocation {*}$target
  }
  $cell setLocation {*}[dict get $targets $name]
}
utl::info FLW 970 "Response merge: [llength $cells] cells of the last $merge_levels levels moved with their $registers mrsp_flit registers, [llength $buffer_names] placement buffers ahead of them removed."
