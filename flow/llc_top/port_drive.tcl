# Stronger port buffers on feedthrough nets

# Repair leaves the feedthrough nets alone (feedthrough.tcl), and with them the port buffers
# that drive them: after two ECO rounds input4930 (BUFx2) drove 27.4 fF at 653 ps of slew
# (sign-top-8). A port buffer whose net reaches the slew margin becomes a BUFx6f of its own
# threshold voltage in place; the net is routed again with the repair's.
set drive_limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set strengthened 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(input|output)\d+$} $name] || ![regexp {^BUFx(2|3|4)_ASAP7_75t_(\w+)$} $master -> size flavor] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }

  # Take the worst slew on the buffer's own net, at its ports too: read at its pins only, an
  # output port buffer 186 um from its port (output5981, BUFx2) was left with 357 ps at the
  # port (sign-top-13)
  set worst 0.0
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  foreach bterm [[$output getNet] getBTerms] {
    lappend pins [get_ports [$bterm getName]]
  }
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  if { $worst > $drive_limit } {
    replace_cell [sta::find_instance $name] BUFx6f_ASAP7_75t_$flavor
    incr strengthened
  }
}
utl::info FLW 957 [format "Port buffers: %d made BUFx6f for slew over %.0f ps on their nets." $strengthened $drive_limit]
