# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
# Start from the routed database that the final stage kept, not from an earlier ECO's result
load_design 6_0_routed.odb 6_0_routed.sdc

# Time with the routed parasitics and the tree as built
# The parasitics come before the SDC, which picks the budgets' reference pin from the
# clock arrivals that it finds.
read_spef $::env(RESULTS_DIR)/6_0_routed.spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mark the level's own nets that repair must leave alone
if { [env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL] } {
  source $::env(ECO_PRE_REPAIR_TCL)
}

# Record every cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup and hold, then legalize the changed cells
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
}
remove_fillers
global_route -start_incremental
# Repair slew and load against the extracted wires, which left 147 of the data path's pins
# over the slew limit that its estimates had met
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Keep 10 ps in hand at each end, since the sign-off tool extracts the new wires afresh
repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
detailed_placement

# Unroute the nets of every cell that was added, resized or moved
# The router then routes those nets again and keeps every other wire.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
# Unroute the nets of pins that an earlier attempt found without an access point
# The router can stop on such a pin (DRT-1231), on a net that the ECO did not touch, next to
# a cell that moved. A second detailed_route in the same session then left 2,394 violations
# that 64 iterations did not reduce (data path, fifth pass), so the attempt ends here, the
# pin is written down, and make runs the whole ECO again in a new session.
set stuck_file $::env(RESULTS_DIR)/6_eco_stuck_pins.txt
set stuck_pins {}
if { [file exists $stuck_file] } {
  set handle [open $stuck_file]
  set stuck_pins [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $stuck_pins {
  set iterm [$block findITerm $name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "ECO: pin $name from $stuck_file is not found"
  }
  set net [$iterm getNet]
  dict set changed_nets [$net getName] $net
  utl::info FLW 962 "ECO: pin $name had no access point; its net [$net getName] is routed again."
}

dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "ECO: [dict size $changed_nets] nets to route again."
global_route -end_incremental

# Route the changed nets
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 } message]
set text [utl::teeStringEnd]
if { $failed } {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if { $message != "DRT-1231" || [llength $pins] == 0 } {
    error "ECO routing failed: $message"
  }
  set handle [open $stuck_file a]
  foreach {line name} $pins {
    puts $handle $name
  }
  close $handle
  utl::warn FLW 963 "ECO: [expr {[llength $pins] / 2}] pins without access point; run the ECO again."
  exit 3
}

# Stop on any violation left, since the sign-off tool's routing check allows none
set violations [regexp -all -line {^violation type:} [read [open $::env(REPORTS_DIR)/eco_route_drc.rpt]]]
if { $violations > 0 } {
  error "ECO routing left $violations violations, see eco_route_drc.rpt"
}

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database that the final report and the GDS start from
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
