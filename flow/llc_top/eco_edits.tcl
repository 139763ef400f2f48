# The top's own edits in the timing ECO, routed with the repair's

if { $::eco_round == 1 && $::eco_step eq "before_global_route" } {
  # Align the top's and the partitions' clocks while every net still has its extracted
  # wires, and before the global router follows the changes: the wire of a merged net misses
  # a pin
  source $::env(LEVEL_DIR)/clock_align.tcl
} elseif { $::eco_round == 1 } {
  # Let the router take up the nets that the alignment left without wires
  if { [info exists ::eco_touch_iterms] } {
    foreach iterm $::eco_touch_iterms {
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    unset ::eco_touch_iterms
  }
  source $::env(LEVEL_DIR)/clock_sinks.tcl
  source $::env(LEVEL_DIR)/slew_repeaters.tcl
  # Port buffers of partition inputs that miss hold become delay cells in this round too:
  # left to the second round, u_subbank1/scan_in[2] stayed at -43.6 ps after the first
  # round's hold repair, which leaves those nets alone, and each round costs a detailed route
  source $::env(LEVEL_DIR)/port_delay.tcl
  source $::env(LEVEL_DIR)/port_drive.tcl
} elseif { $::eco_step eq "global_route" } {
  # Repeaters on long nets over the slew margin, and slower port buffers on partition inputs
  # that still miss hold, against the wires of the round before, which hold the new clock
  # alignment
  source $::env(LEVEL_DIR)/slew_repeaters.tcl
  source $::env(LEVEL_DIR)/port_delay.tcl
  source $::env(LEVEL_DIR)/port_drive.tcl
}
