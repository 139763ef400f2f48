# Delay cells in place of port buffers

# A partition input that the top joins straight to a top port keeps its nets out of the top's
# repair (feedthrough.tcl), so a hold miss at its pin is not repaired here. Where one is left,
# its port buffer becomes a delay cell of the same height in place: HB4xp67 (RVT) takes about
# 34 ps at FF and 70 ps at SS against 13 and 23 ps for BUFx2 (LVT). Only a pin with setup
# slack for that change is touched. The nets are routed again with the repair's.
# A pin is taken below the repair's own hold margin of 10 ps, since the sign-off tool extracts
# the new wires afresh: taken only below 0 ps, three data-path feedthroughs (da_rdata[111],
# [45] and [54]) missed hold by 0.4 ps at FF in sign-off (sign-top-12).
set delay_cell HB4xp67_ASAP7_75t_R
set delay_hold_margin 10.0
set delay_setup_room 120.0
set swapped 0
set short 0
foreach net [[ord::get_db_block] getNets] {
  if { [llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 2 } {
    continue
  }
  set pin "NULL"
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] && [$iterm isInputSignal] } {
      set pin $iterm
    } elseif { [$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set buffer $inst
    }
  }
  if { $pin == "NULL" || $buffer == "NULL" } {
    continue
  }
  # The buffer's input must come straight from a top port
  set input [$buffer findITerm A]
  if { $input == "NULL" || [$input getNet] == "NULL" || [llength [[$input getNet] getBTerms]] != 1 } {
    continue
  }
  set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  set hold [get_property $sta_pin slack_min]
  if { $hold eq "" || $hold == "INF" || $hold >= $delay_hold_margin } {
    continue
  }
  set setup [get_property $sta_pin slack_max]
  if { $setup ne "" && $setup != "INF" && $setup < $delay_setup_room } {
    incr short
    continue
  }
  replace_cell [sta::find_instance [$buffer getName]] $delay_cell
  incr swapped
}
utl::info FLW 968 "Port delay cells: $swapped port buffers replaced by $delay_cell, $short left for want of setup slack."
