# Delay cells at the scan input ports

# Repair leaves the scan chains' port buffers alone: on the sub-bank of the ninth pass
# scan_in[3] missed hold by 13.2 ps at FF at its first flop's SI, against the SDC's -20 ps
# minimum input delay, and repair_timing inserted nothing on it. A scan port buffer whose
# sinks miss hold becomes a delay cell in place (HB4xp67 (RVT) takes about 34 ps at FF against
# 21 ps for the BUFx4), where its sinks have the setup slack for it.
if { $::eco_step ne "global_route" } {
  return
}
set delay_cell HB4xp67_ASAP7_75t_R
set delay_setup_room 120.0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match scan_in_buffer_* [$inst getName]] } {
    continue
  }
  set worst_hold INF
  set worst_setup INF
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach {property name} {slack_min worst_hold slack_max worst_setup} {
      set slack [get_property $pin $property]
      if { $slack ne "" && $slack != "INF" && ([set $name] == "INF" || $slack < [set $name]) } {
        set $name $slack
      }
    }
  }
  if { $worst_hold == "INF" || $worst_hold >= 0 } {
    continue
  }
  if { $worst_setup != "INF" && $worst_setup < $delay_setup_room } {
    utl::warn FLW 978 [format "Scan port buffer %s misses hold by %.1f ps and has %.1f ps of setup slack; left as it is." \
      [$inst getName] [expr {-$worst_hold}] $worst_setup]
    continue
  }
  replace_cell [sta::find_instance [$inst getName]] $delay_cell
  incr swapped
}
utl::info FLW 977 "Scan port buffers: $swapped replaced by $delay_cell for hold."
