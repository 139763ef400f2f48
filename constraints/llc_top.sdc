# llc_top functional mode

# Times in ps, loads in fF
set sdc_use [expr {[info exists ::env(LLC_SDC_USE)] ? $::env(LLC_SDC_USE) : "signoff"}]
set core_period 1041.6
set ring_period 10000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
if {$sdc_use eq "signoff"} {
  # Hold scan_en low so that every flop captures its functional input. The flow leaves it free, so shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# Design rules
# Hold every pin to the cells' 320 ps slew limit, the partitions' pins too. Their timing views
# give their pins no limit, so without this the top's repair and sign-off leave them alone: on
# the routed top of the thirteenth pass 373 partition inputs were over 320 ps, up to 3.6 ns on
# ring nets from the fourth sub-bank into the data path.
set_max_transition 320 [current_design]

# Cap the fanout in the flow alone
if {$sdc_use eq "flow"} {
  # Build a tree for scan_en and its 4,000 loads
  set_max_fanout 32 [current_design]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs harder, because they have only a typical view
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Port groups
set data_array_inputs [get_ports {da_rdata[*] da_rvalid da_phase}]
set data_array_outputs [get_ports {da_cmd[*] da_wdata[*]}]
set request_inputs [get_ports {mreq_valid mreq_flit[*]}]
set request_outputs [get_ports mreq_credit]
set response_inputs [get_ports mrsp_credit]
set response_outputs [get_ports {mrsp_valid mrsp_flit[*]}]
set data_in_inputs [get_ports {mdin_valid mdin_flit[*]}]
set data_in_outputs [get_ports mdin_credit]
set data_out_inputs [get_ports mdout_credit]
set data_out_outputs [get_ports {mdout_valid mdout_flit[*]}]
set memory_inputs [get_ports memreq_credit]
set memory_outputs [get_ports {memreq_valid memreq_flit[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain k of each instance is on ring_clk when k is 4, else on core_clk
set scan_core_inputs {}
set scan_core_outputs {}
set scan_ring_inputs {}
set scan_ring_outputs {}
for {set bit 0} {$bit < 30} {incr bit} {
  if {$bit % 5 == 4} {
    lappend scan_ring_inputs [get_ports "scan_in\[$bit\]"]
    lappend scan_ring_outputs [get_ports "scan_out\[$bit\]"]
  } else {
    lappend scan_core_inputs [get_ports "scan_in\[$bit\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$bit\]"]
  }
}

# Drivers and loads
if {$sdc_use ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]
set_load 6.0 [concat $request_inputs $request_outputs $response_inputs $response_outputs]
set_load 6.0 [concat $data_in_inputs $data_in_outputs $data_out_inputs $data_out_outputs]
set_load 6.0 [concat $memory_inputs $memory_outputs]
set_load 8.0 [concat $ring_inputs $ring_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: data-array port
set_input_delay {*}$outside -max 365 $data_array_inputs
set_input_delay {*}$outside -min 0 $data_array_inputs
set_output_delay {*}$outside -max 365 $data_array_outputs
set_output_delay {*}$outside -min 0 $data_array_outputs

# core_clk: mesh request link
set_input_delay {*}$outside -max 470 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 470 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# core_clk: mesh response link
set_input_delay {*}$outside -max 470 $response_inputs
set_input_delay {*}$outside -min 0 $response_inputs
set_output_delay {*}$outside -max 470 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# core_clk: mesh write-data link
set_input_delay {*}$outside -max 470 $data_in_inputs
set_input_delay {*}$outside -min 0 $data_in_inputs
set_output_delay {*}$outside -max 470 $data_in_outputs
set_output_delay {*}$outside -min 0 $data_in_outputs

# core_clk: mesh read-data link
set_input_delay {*}$outside -max 470 $data_out_inputs
set_input_delay {*}$outside -min 0 $data_out_inputs
set_output_delay {*}$outside -max 470 $data_out_outputs
set_output_delay {*}$outside -min 0 $data_out_outputs

# core_clk: memory request link
set_input_delay {*}$outside -max 520 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 520 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# core_clk: scan enable and core chains
set_input_delay {*}$outside -max [expr {0.10 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$sdc_use eq "flow"} {
  # In the flow alone, give scan_en nine core cycles (9.37 ns) for setup and keep its hold check on the launching edge. The functional mode holds scan_en at 0, and it changes only between shift and capture, under the 10 ns clocks of the shift mode, so nine core cycles are shorter than any window that it has. Reasoning in the constraints document, section on the flow's SDC.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
  # scan_en also reaches ring_clk registers, in the ring node and inside the partitions, where the crossing bound below would take precedence over the multicycle. Bound those paths by the same nine core cycles; this bound names a port, so it takes precedence over the clock-to-clock bound.
  set_max_delay [expr {9 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

# ring_clk: register ring and ring chains
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_input_delay {*}$ring_outside -max [expr {0.30 * $ring_period}] $scan_ring_inputs
set_input_delay {*}$ring_outside -min 0 $scan_ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.30 * $ring_period}] $scan_ring_outputs
set_output_delay {*}$ring_outside -min 0 $scan_ring_outputs

# Asynchronous resets
set crossing_bound 1041.6
# rst_n and ring_rst_n meet only the reset synchronizers of the top. Bound their wires to one core period and drop the hold check, which an asynchronous edge does not have.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The hold half of the reset bound above
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# Every crossing is a two-flop synchronizer or data held by the ring node's request and acknowledge handshake. Bound them to one core period, so that held data settles before its request, which needs two edges of the receiving clock to pass the synchronizer, is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound from the core side to the ring side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same for the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
