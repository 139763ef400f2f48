# Registers on a clock trunk

# Give each register whose clock pin hangs on a net that also feeds two or more clock buffers
# a buffer of its own beside it. The tree builder left ring_out_data[5] on the net of a
# long-wire buffer 70 um away that also feeds three leaf buffers, and its clock pin's slew
# was 113.6 ps at TT against 60 (sign-top-5a).
set trunk_cell BUFx4_ASAP7_75t_L
set trunk_buffers 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    if { [string match BUF* [$master getName]] } {
      incr buffers
    } elseif { [$iterm isClocked] } {
      lappend registers $iterm
    }
  }
  if { $buffers < 2 } {
    continue
  }
  foreach iterm $registers {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $trunk_cell -load_pins [list [sta::find_pin $name]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_sink_${trunk_buffers}_ -net_name clock_sink_net_${trunk_buffers}_
    utl::info FLW 966 "Clock pin $name on trunk [$net getName] gets a buffer of its own."
    incr trunk_buffers
  }
}
utl::info FLW 967 "Registers on a clock trunk: $trunk_buffers buffered."
