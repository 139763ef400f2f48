# Delay cells at the endpoints that hold repair leaves short

# repair_timing can leave endpoints short of its hold margin (RSZ-0064): the data path's ECO of
# the ninth pass ended at -0.4 ps on da_rdata_q[31], which sign-off read at -2.5 ps at FF,
# behind four hold buffers that it had inserted. Each endpoint of a cell (not a port, not a
# hardened block, whose inputs the top's own edits slow) that stays under the target gets a
# delay cell or a buffer ahead of its pin, as its setup slack allows. The data path's input
# registers have 35 to 60 ps of setup slack there, room for one buffer but not a delay cell. The target leaves
# room for the difference between the flow's parasitics and sign-off's own extraction (2.1 ps
# on that endpoint) and for flat timing, which reads hold inside a partition a few ps worse
# than the partition alone.

proc eco_hold_cells { round } {
  set target 8.0
  # The cell by the endpoint's setup slack: the delay cell takes about 34 ps at FF, a BUFx2
  # (RVT) about 12 ps at FF and 30 ps at SS
  set cells {120.0 HB4xp67_ASAP7_75t_R 45.0 BUFx2_ASAP7_75t_R}
  set block [ord::get_db_block]
  set inserted 0
  set skipped 0
  set pins {}
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $target]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { ![dict exists $pins $name] } {
      dict set pins $name [list $pin [get_property $path slack]]
    }
  }
  utl::info FLW 982 "ECO round $round: [dict size $pins] endpoints under $target ps of hold slack."
  dict for {name entry} $pins {
    lassign $entry pin hold
    if { [$pin is_top_level_port] } {
      # A port of the level
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
      continue
    }
    set setup [get_property $pin slack_max]
    set delay_cell ""
    foreach {room cell} $cells {
      if { $setup eq "INF" || $setup >= $room } {
        set delay_cell $cell
        break
      }
    }
    if { $delay_cell eq "" } {
      utl::warn FLW 980 [format "ECO round %d: %s has %.1f ps of hold slack and %.1f ps of setup slack; no cell." \
        $round $name $hold $setup]
      incr skipped
      continue
    }
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -buffer_name eco_hold_${round}_$inserted -net_name eco_hold_net_${round}_$inserted
    utl::info FLW 981 [format "ECO round %d: %s ahead of %s (hold slack %.1f ps, setup slack %.1f ps)." \
      $round $delay_cell $name $hold $setup]
  }
  utl::info FLW 979 "ECO round $round: $inserted cells at endpoints under $target ps of hold slack, $skipped without the setup room."
}
