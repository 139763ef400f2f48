# Retired: the top's ECO edits of top-p13, as they ran at commit a712fa4.
# Not part of the build or CI. The slew limit of their first round is now in the top's SDC
# (constraints/llc_top.sdc, from placement on); the clock alignment stays in flow/llc_top/eco_edits.tcl.

# The top's own edits in the timing ECO, routed with the repair's

if { $::eco_round == 1 && $::eco_step eq "before_global_route" } {
  # Hold every pin to the specification's slew limit, the partitions' pins too
  # The partitions' timing views give their pins no limit, so repair left them alone: read
  # with sign-off's parasitics at SS, top-p12 had 373 partition pins over 320 ps, among them
  # the sub-banks' request inputs at up to 1,032 ps (one BUFx5 driving all four sub-banks)
  # and the data path's ring inputs from the fourth sub-bank at up to 3,593 ps. The views'
  # setup and hold checks are scalars, written at the slew of the partition's own SDC: flat
  # timing of the same layout found the first sub-bank's request inputs 142.6 ps short, where
  # the top's own timing read 34.6 ps to spare.
  set_max_transition 320 [current_design]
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
  # Port buffers of partition inputs that miss hold become delay cells in this round too:
  # left to the second round, u_subbank1/scan_in[2] stayed at -43.6 ps after the first
  # round's hold repair, which leaves those nets alone, and each round costs a detailed route
  source $::env(LEVEL_DIR)/port_delay.tcl
  source $::env(LEVEL_DIR)/port_drive.tcl
} elseif { $::eco_step eq "global_route" } {
  # Slow the port buffers of partition inputs that still miss hold, against the wires of the
  # round before, which hold the new clock alignment
  source $::env(LEVEL_DIR)/port_delay.tcl
  source $::env(LEVEL_DIR)/port_drive.tcl
}
