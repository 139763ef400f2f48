# The top's own edits in the timing ECO, routed with the repair's

if { $::eco_round == 1 } {
  # Align the partitions' clocks first, while every net still has its extracted wires
  source $::env(LEVEL_DIR)/partition_clock.tcl
  source $::env(LEVEL_DIR)/clock_sinks.tcl
} else {
  # Slow the port buffers of partition inputs that still miss hold, against the wires of the
  # round before, which hold the new clock alignment
  source $::env(LEVEL_DIR)/port_delay.tcl
}
