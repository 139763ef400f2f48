# Flat timing of the slice

set root [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set output [expr {[info exists ::env(FLAT_OUTPUT)] ? $::env(FLAT_OUTPUT) : ""}]
set dry_run [info exists ::env(FLAT_BUILD)]
set build [expr {$dry_run ? $::env(FLAT_BUILD) : "$root/build"}]
set core_limit 100.0
set misses 0

# Stop before anything is read when the run is not set up
if {$corner ni {slow fast} || $output eq ""} {
  puts "flat_timing: cannot run, set CORNER to slow or fast and FLAT_OUTPUT to a folder"
  exit 2
}
file mkdir $output
set summary [open $output/summary.txt w]

# Print a line and keep it in the summary
proc note {line} {
  puts "flat_timing: $line"
  puts $::summary $line
  flush $::summary
}

proc cannot_run {reason} {
  note "RESULT CANNOT-RUN $::corner exit=2 [regsub -all {\s+} [string trim $reason] " "]"
  close $::summary
  exit 2
}

# Report one item, counting it when it missed
proc item {name passed figures} {
  if {!$passed} { incr ::misses }
  note [format "%-22s %-4s %s" $name [expr {$passed ? "pass" : "MISS"}] $figures]
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Run a command and return what it printed, so that its warnings can be judged
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { cannot_run "[lindex $command 0] failed: $message" }
  return $text
}

# Mark a run that does not read the flow's results
if {$dry_run} {
  note "DRY RUN from $build, not the flow's results: no figure here signs anything off"
}
note "corner $corner, output $output"

# Find the corner's Liberty files as the platform names them
set shared $root/flow/common/levels.mk
set channel [open $shared]
set text [read $channel]
close $channel
if {![regexp -line {^export ASAP7_USE_VT = (.+)$} $text -> vts]} { cannot_run "no ASAP7_USE_VT in $shared" }
set vts [string trim $vts]
foreach config [list $root/flow/common/partition.mk $root/flow/llc_top/config.mk] {
  set channel [open $config]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*(export\s+)?ASAP7_USE_VT\s*[:+?]?=} $text]} { cannot_run "$config sets ASAP7_USE_VT apart from $shared" }
}
set corner_variable [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {![info exists ::env(FLOW_HOME)]} { cannot_run "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/asap7
set query $output/platform_libs.mk
set channel [open $query w]
puts $channel "include $platform/config.mk\nprint:\n\t@echo \$(\$(VAR))"
close $channel
if {[catch {exec make -s -f $query print VAR=$corner_variable PLATFORM_DIR=$platform "ASAP7_USE_VT=$vts"} cell_libs]} {
  cannot_run "the platform's $corner_variable does not evaluate: $cell_libs"
}
set macro_libs [lmap macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} { string cat $platform/lib/NLDM/$macro.lib }]
if {[llength $cell_libs] < 5} { cannot_run "$corner_variable names only [llength $cell_libs] files" }

# Read the Liberty files
# The platform suppresses the same warning about output timing groups in its own scripts.
suppress_msg 1212
foreach lib [concat $cell_libs $macro_libs] {
  if {![file readable $lib]} { cannot_run "$lib is missing" }
  set text [captured [list read_liberty $lib]]
  if {[string trim $text] ne ""} { cannot_run "read_liberty $lib printed: [string range $text 0 400]" }
}
note "libraries [llength $cell_libs] cell files ($corner_variable) and [llength $macro_libs] macro files"

# Read the final netlists of both levels
set levels {tag_subbank data_path llc_top}
foreach level $levels {
  set netlist($level) $build/$level/results/asap7/$level/base/6_final.v
  set spef($level) $build/$level/results/asap7/$level/base/6_final.spef
  foreach file [list $netlist($level) $spef($level)] {
    if {![file readable $file]} { cannot_run "$file is missing" }
  }
}
foreach level $levels {
  set text [captured [list read_verilog $netlist($level)]]
  if {[string trim $text] ne ""} { cannot_run "read_verilog $netlist($level) printed: [string range $text 0 400]" }
}

# Link down to standard cells and macros
# Without -no_black_boxes a module that no file defines would become an empty box and time as nothing.
set text [captured {link_design -no_black_boxes llc_top}]
if {[string trim $text] ne ""} { cannot_run "link_design printed: [string range $text 0 1000]" }
set partitions {u_subbank0 tag_subbank u_subbank1 tag_subbank u_subbank2 tag_subbank u_subbank3 tag_subbank u_data_path data_path}
set link_report [open $output/link.txt w]
puts $link_report [format "%-14s %-12s %8s %8s" instance module cells macros]
set leaf_count {}
set macro_count {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  set name [get_full_name $instance]
  set scope [expr {[regexp {^(u_subbank[0-3]|u_data_path)/} $name -> found] ? $found : "top"}]
  dict incr leaf_count $scope
  set cell [get_property $instance ref_name]
  if {[string match fake* $cell]} { dict incr macro_count $scope }
  if {[$instance liberty_cell] eq "NULL"} { cannot_run "$name ($cell) has no Liberty cell" }
}
$iterator finish
foreach {instance module} [concat top llc_top $partitions] {
  if {$instance ne "top"} {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1 || [get_property $found ref_name] ne $module || ![get_property $found is_hierarchical]} {
      cannot_run "$instance is not a hierarchical instance of $module"
    }
  }
  if {![dict exists $leaf_count $instance]} { cannot_run "$instance holds no cells" }
  set macros [expr {[dict exists $macro_count $instance] ? [dict get $macro_count $instance] : 0}]
  puts $link_report [format "%-14s %-12s %8d %8d" $instance $module [dict get $leaf_count $instance] $macros]
}
close $link_report
set expected_macros {top 0 u_subbank0 8 u_subbank1 8 u_subbank2 8 u_subbank3 8 u_data_path 8}
dict for {scope count} $expected_macros {
  set found [expr {[dict exists $macro_count $scope] ? [dict get $macro_count $scope] : 0}]
  if {$found != $count} { cannot_run "$scope holds $found macros, not $count" }
}
item link 1 "[sta::network_leaf_instance_count] cells in llc_top and five partition instances, 40 macros, no black box"

# Read the parasitics of every level, the sub-bank's once for each placement
# Read each file once and the top's first, because reading the top's file again drops the partition parts of the nets that cross a partition edge.
set text [captured [list read_spef $spef(llc_top)]]
foreach {instance module} $partitions {
  append text [captured [list read_spef -path $instance $spef($module)]]
}
if {[string trim $text] ne ""} { cannot_run "read_spef printed: [string range $text 0 1000]" }

# Read the top's functional constraints with the tree built
# They come after the parasitics, because at_mean_arrival measures the tree with its wires.
# The two clocks have no common period, and every path between them carries its own bound.
suppress_msg 1010
set ::env(LLC_SDC_USE) signoff
set ::clock_tree_built 1
set text [captured [list read_sdc $root/constraints/llc_top.sdc]]
if {[string trim $text] ne ""} { cannot_run "read_sdc printed: [string range $text 0 1000]" }
set clock_names [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
if {$clock_names ne {core_clk ring_clk}} { cannot_run "the constraints define the clocks $clock_names" }
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { cannot_run "[get_full_name $clock] is not propagated" }
}
item constraints 1 "constraints/llc_top.sdc, func mode, clocks propagated, references at the mean arrival"

# Judge the annotation
# A driver whose net reaches no load has no net in the SPEF, so it is listed and excused.
set text [captured {report_parasitic_annotation -report_unannotated}]
set parasitics_report [open $output/parasitics.txt w]
puts $parasitics_report $text
set unannotated -1
set partial -1
set excused {}
set missing {}
set partial_lines {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} continue
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
  if {[string trim $line] eq ""} continue
  # Partly annotated drivers are listed with their missing loads below them
  if {$partial >= 0 && [regexp {^  ?\S+$} $line]} {
    lappend partial_lines [string trim $line]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} { cannot_run "report_parasitic_annotation printed an unknown line: $line" }
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} { cannot_run "unannotated driver $driver is not in the netlist" }
  set net [$pin net]
  if {$net eq "NULL"} { set net [sta::find_net $driver] }
  set loads 0
  if {$net ne "NULL"} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} { incr loads }
    }
    $connected finish
    if {[$net is_power] || [$net is_ground]} { set loads 0 }
  }
  if {$loads == 0} { lappend excused $driver } else { lappend missing "$driver ($loads loads)" }
}
puts $parasitics_report "Drivers without a load, excused: [llength $excused]"
puts $parasitics_report "Drivers with loads and no parasitics: [llength $missing]"
foreach driver $missing { puts $parasitics_report "  $driver" }
close $parasitics_report
if {$unannotated < 0 || $partial < 0} { cannot_run "report_parasitic_annotation gave no counts" }
if {$unannotated != [llength $excused] + [llength $missing]} { cannot_run "report_parasitic_annotation counted $unannotated drivers and listed [expr {[llength $excused] + [llength $missing]}]" }
if {[llength $missing] > 0 || $partial > 0} {
  cannot_run "[llength $missing] loaded drivers without parasitics and $partial partly annotated ([join [lrange $partial_lines 0 5] { }]), see parasitics.txt"
}
item parasitics 1 "SPEF of llc_top, tag_subbank (4 placements) and data_path; every loaded net annotated, [llength $excused] drivers without a load"

# Slew at every pin across the levels, against each library's own limit
# A partition's timing view gives its pins no slew limit, and its setup and hold checks are
# scalars written at the slew of its own SDC, so only the flat netlist shows the slew that
# the top's wires bring to the first cells inside a partition.
set slew_file $output/slew.txt
if {[catch {
  set slew_over [sta::max_slew_violation_count]
  report_check_types -max_slew -violators -digits 1 > $slew_file
} message]} { cannot_run "the slew check failed: $message" }
if {$slew_over > 0 && [file size $slew_file] < 100} { cannot_run "$slew_over pins over their slew limit, and slew.txt lists none" }
set slew_worst ""
if {$slew_over > 0} {
  set channel [open $slew_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      set slew_worst ", worst $pin at $slew ps against $limit"
      break
    }
  }
  close $channel
  if {$slew_worst eq ""} { cannot_run "slew.txt names no pin over its limit" }
}
item slew [expr {$slew_over == 0}] "$slew_over pins over their library's slew limit$slew_worst, in slew.txt"

# Worst slack and total negative slack of each clock
set clocks_report [open $output/clocks.txt w]
puts $clocks_report [format "%-9s %-6s %10s %10s %10s  %s" clock check worst tns failing endpoint]
foreach clock $clock_names {
  foreach {check side} {setup max hold min} {
    puts "flat_timing: timing $check paths to $clock"
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { cannot_run "no $check path is captured by $clock" }
    # Keep what is needed now, because the next search frees these path ends
    set worst_slack [ps [[lindex $ends 0] slack]]
    set worst_pin [get_full_name [[lindex $ends 0] pin]]
    set failing [find_timing_paths -to [get_clocks $clock] -path_delay $side -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set endpoint_slack {}
    foreach end $failing {
      set pin [get_full_name [$end pin]]
      set slack [$end slack]
      if {$slack >= 0} continue
      if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} { dict set endpoint_slack $pin $slack }
    }
    set tns 0.0
    foreach slack [dict values $endpoint_slack] { set tns [expr {$tns + $slack}] }
    puts $clocks_report [format "%-9s %-6s %10s %10s %10d  %s" $clock $check $worst_slack [ps $tns] [dict size $endpoint_slack] $worst_pin]
    item "$check $clock" [expr {$worst_slack >= 0}] "worst $worst_slack ps, TNS [ps $tns] ps, [dict size $endpoint_slack] failing endpoints"
  }
}
close $clocks_report

# Report the worst paths
foreach {check side} {setup max hold min} {
  set file $output/worst_$check.txt
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $file
  set size [file size $file]
  if {$size < 200} { cannot_run "the worst $check paths report is empty" }
  item "paths $check" 1 "20 worst paths of each group in worst_$check.txt"
}

# Worst setup and hold path through a set of pins, each path appended to a report
proc worst_through {label file arguments} {
  set result {}
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend result $check {}
      continue
    }
    set worst [lindex $ends 0]
    set channel [open $file a]
    puts $channel "\n==== $label, $check"
    close $channel
    sta::redirect_file_append_begin $file
    sta::report_path_end $worst
    sta::redirect_file_end
    lappend result $check [list [ps [$worst slack]] [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
  }
  return $result
}

# Registers behind the south pins
# The lookup leaves the mreq port register (edge 1) and ends in the mrsp port register (edge 6).
set request_ports [get_ports {mreq_valid mreq_flit[*]}]
set response_ports [get_ports {mrsp_valid mrsp_flit[*]}]
set edge1 {}
foreach end [find_timing_paths -from $request_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$end is_check]} { lappend edge1 [[$end pin] instance] }
}
set edge6 {}
foreach end [find_timing_paths -to $response_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [[[$end path] start_path] pin]
  lappend edge6 [$start instance]
}
set edge1 [lsort -unique $edge1]
set edge6 [lsort -unique $edge6]
if {[llength $edge1] == 0 || [llength $edge6] == 0} { cannot_run "no register found behind the mreq or mrsp pins" }
note "south registers: [llength $edge1] behind mreq, [llength $edge6] behind mrsp"

# Port groups of the sub-bank
set subbank_groups {
  "lookup request"  {-from EDGE1 -through {INST/req_valid INST/req_op[*] INST/req_txid[*] INST/req_set[*] INST/req_tag[*] INST/req_way[*] INST/req_state[*] INST/req_dirty INST/req_buffer[*]}}
  "request"         {-through {INST/req_valid INST/req_op[*] INST/req_txid[*] INST/req_set[*] INST/req_tag[*] INST/req_way[*] INST/req_state[*] INST/req_dirty INST/req_buffer[*]}}
  "request credit"  {-through {INST/req_credit}}
  "lookup response" {-through {INST/rsp_valid INST/rsp_flit[*]} -to EDGE6}
  "response"        {-through {INST/rsp_valid INST/rsp_flit[*]}}
  "to data path"    {-through {INST/dmd_valid INST/dmd_op[*] INST/dmd_set[*] INST/dmd_way[*] INST/dmd_buffer[*] INST/dmd_txid[*] INST/dmd_state[*] INST/dmd_dirty INST/swp_valid INST/swp_op INST/swp_set[*] INST/swp_way[*] INST/swp_tag[*] INST/swp_urgent}}
  "from data path"  {-through {INST/dmd_done INST/swp_done INST/wb_ticket}}
  "control"         {-through {INST/rst_n INST/cfg_n[*] INST/cfg_m[*] INST/phase[*] INST/init_done}}
  "ring"            {-through {INST/ring_in_rst_n INST/ring_in_valid INST/ring_in_data[*] INST/ring_out_rst_n INST/ring_out_valid INST/ring_out_data[*]}}
}

# Port groups of the data path
set data_path_groups {
  "data array"      {-through {u_data_path/da_cmd[*] u_data_path/da_wdata[*] u_data_path/da_rdata[*] u_data_path/da_rvalid u_data_path/da_phase}}
  "write data"      {-through {u_data_path/mdin_valid u_data_path/mdin_flit[*] u_data_path/mdin_credit u_data_path/line_valid u_data_path/line_buffer[*]}}
  "read data"       {-through {u_data_path/mdout_valid u_data_path/mdout_flit[*] u_data_path/mdout_credit}}
  "memory"          {-through {u_data_path/memreq_valid u_data_path/memreq_flit[*] u_data_path/memreq_credit}}
  "read response"   {-through {u_data_path/rdrsp_valid u_data_path/rdrsp_flit[*]}}
  "control"         {-through {u_data_path/rst_n}}
  "ring"            {-through {u_data_path/ring_in_rst_n u_data_path/ring_in_valid u_data_path/ring_in_data[*] u_data_path/ring_out_rst_n u_data_path/ring_out_valid u_data_path/ring_out_data[*]}}
  "commands"        {-through {u_data_path/dmd_* u_data_path/swp_* u_data_path/wb_ticket[*]}}
}

# Expand a group's arguments for one instance
proc group_arguments {template instance} {
  set arguments {}
  foreach {option value} $template {
    switch -- $value {
      EDGE1 { set objects $::edge1 }
      EDGE6 { set objects $::edge6 }
      default { set objects [get_pins [string map [list INST $instance] $value]] }
    }
    if {[llength $objects] == 0} { cannot_run "$value matches nothing on $instance" }
    lappend arguments $option $objects
  }
  return $arguments
}

# Check that the groups cover every port but the clocks and the scan ports
# Case analysis holds scan_en at 0 in this mode, which leaves the scan ports without a timed path.
foreach {instance groups} [list u_subbank0 $subbank_groups u_data_path $data_path_groups] {
  set covered {}
  foreach {label template} $groups {
    foreach {option value} $template {
      if {$value in {EDGE1 EDGE6}} continue
      foreach pin [get_pins [string map [list INST $instance] $value]] { dict set covered [get_full_name $pin] 1 }
    }
  }
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[regexp {/(core_clk|ring_clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} continue
    if {![dict exists $covered $name]} { cannot_run "$name is in no port group" }
  }
}

# Time every port group of the four placements side by side
set report $output/partition_paths.txt
close [open $report w]
set table [open $output/partition_ports.txt w]
puts $table [format "%-16s %-6s %12s %12s %12s %12s" "ports" check u_subbank0 u_subbank1 u_subbank2 u_subbank3]
set instance_worst {}
foreach {label template} $subbank_groups {
  set row {}
  foreach instance {u_subbank0 u_subbank1 u_subbank2 u_subbank3} {
    set result [worst_through "$instance $label" $report [group_arguments $template $instance]]
    dict set row $instance $result
  }
  foreach check {setup hold} {
    set cells {}
    foreach instance {u_subbank0 u_subbank1 u_subbank2 u_subbank3} {
      set found [dict get $row $instance $check]
      if {$found eq ""} {
        lappend cells "none"
        dict lappend instance_worst $instance [list $label $check none]
      } else {
        lappend cells [lindex $found 0]
        dict lappend instance_worst $instance [list $label $check [lindex $found 0]]
      }
    }
    puts $table [format "%-16s %-6s %12s %12s %12s %12s" $label $check {*}$cells]
  }
}
puts $table ""
puts $table [format "%-16s %-6s %12s" "ports" check u_data_path]
foreach {label template} $data_path_groups {
  set result [worst_through "u_data_path $label" $report [group_arguments $template u_data_path]]
  foreach check {setup hold} {
    set found [dict get $result $check]
    set slack [expr {$found eq "" ? "none" : [lindex $found 0]}]
    dict lappend instance_worst u_data_path [list $label $check $slack]
    puts $table [format "%-16s %-6s %12s" $label $check $slack]
  }
}
close $table

# Judge each instance's ports
# A group without a path means that its pins were cut off, except the lookup hops, which a repeater flop would break.
foreach instance {u_subbank0 u_subbank1 u_subbank2 u_subbank3 u_data_path} {
  set worst {}
  set failed {}
  foreach entry [dict get $instance_worst $instance] {
    lassign $entry label check slack
    if {$slack eq "none"} {
      if {[string match "lookup *" $label]} continue
      cannot_run "no $check path through the $label ports of $instance"
    }
    if {$slack < 0} { lappend failed "$label $check $slack" }
    if {![dict exists $worst $check] || $slack < [dict get $worst $check]} { dict set worst $check $slack }
  }
  item "ports $instance" [expr {[llength $failed] == 0}] "worst setup [dict get $worst setup] ps, hold [dict get $worst hold] ps[expr {[llength $failed] ? ", failing: [join $failed {, }]" : ""}]"
}

# Judge the lookup hops of each sub-bank
foreach instance {u_subbank0 u_subbank1 u_subbank2 u_subbank3} {
  set hops {}
  set passed 1
  foreach entry [dict get $instance_worst $instance] {
    lassign $entry label check slack
    if {![string match "lookup *" $label]} continue
    if {$slack eq "none"} {
      set passed 0
      lappend hops "$label $check: no single-cycle path"
    } else {
      if {$slack < 0} { set passed 0 }
      lappend hops "$label $check $slack"
    }
  }
  item "lookup $instance" $passed "edge 1 to 2 and edge 5 to 6 in one cycle each: [join $hops {, }] ps"
}

# South pins
set south_groups {
  "request in"      {-from {mreq_valid mreq_flit[*]}}
  "request credit"  {-to {mreq_credit}}
  "response out"    {-to {mrsp_valid mrsp_flit[*]}}
  "response credit" {-from {mrsp_credit}}
  "data array"      {-from {da_rdata[*] da_rvalid da_phase}}
  "data array out"  {-to {da_cmd[*] da_wdata[*]}}
  "write data"      {-from {mdin_valid mdin_flit[*]}}
  "write credit"    {-to {mdin_credit}}
  "read data"       {-to {mdout_valid mdout_flit[*]}}
  "read credit"     {-from {mdout_credit}}
  "memory"          {-to {memreq_valid memreq_flit[*]}}
  "memory credit"   {-from {memreq_credit}}
}
set report $output/south_paths.txt
close [open $report w]
set table [open $output/south_ports.txt w]
puts $table [format "%-16s %10s %10s  %s" "ports" setup hold "setup endpoint"]
set failed {}
set south_worst {}
foreach {label template} $south_groups {
  lassign $template option names
  set result [worst_through "south $label" $report [list $option [get_ports $names]]]
  set row {}
  foreach check {setup hold} {
    set found [dict get $result $check]
    if {$found eq ""} { cannot_run "no $check path through the south $label ports" }
    set slack [lindex $found 0]
    if {$slack < 0} { lappend failed "$label $check $slack" }
    if {![dict exists $south_worst $check] || $slack < [dict get $south_worst $check]} { dict set south_worst $check $slack }
    lappend row $slack
  }
  puts $table [format "%-16s %10s %10s  %s" $label {*}$row [lindex [dict get $result setup] 2]]
}
close $table
item "south ports" [expr {[llength $failed] == 0}] "worst setup [dict get $south_worst setup] ps, hold [dict get $south_worst hold] ps[expr {[llength $failed] ? ", failing: [join $failed {, }]" : ""}]"

# Core clock skew across both levels
source [file join [file dirname [info script]] check_skew.tcl]

# Outside delays at the partition ports
source [file join [file dirname [info script]] partition_budgets.tcl]

# Result
set exit_code [expr {$misses ? 1 : 0}]
note "RESULT [expr {$misses ? "MISS" : "PASS"}] $corner exit=$exit_code misses=$misses"
close $summary
exit $exit_code
