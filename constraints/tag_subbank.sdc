# tag_subbank functional mode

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

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs harder, because they have only a typical view
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port groups
set request_inputs [get_ports {req_valid req_op[*] req_txid[*] req_set[*] req_tag[*] req_way[*] req_state[*] req_dirty req_buffer[*]}]
set request_outputs [get_ports req_credit]
set response_outputs [get_ports {rsp_valid rsp_flit[*]}]
set control_inputs [get_ports {rst_n cfg_n[*] cfg_m[*] phase[*]}]
set control_outputs [get_ports init_done]
set demand_inputs [get_ports dmd_done]
set demand_outputs [get_ports {dmd_valid dmd_op[*] dmd_set[*] dmd_way[*] dmd_buffer[*] dmd_txid[*] dmd_state[*] dmd_dirty}]
set sweep_inputs [get_ports {swp_done wb_ticket}]
set sweep_outputs [get_ports {swp_valid swp_op swp_set[*] swp_way[*] swp_tag[*] swp_urgent}]
set ring_inputs [get_ports {ring_in_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_rst_n ring_out_valid ring_out_data[*]}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set scan_ring_inputs [get_ports {scan_in[4]}]
set scan_ring_outputs [get_ports {scan_out[4]}]

# Drivers and loads
if {$sdc_use ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_budget [expr {0.70 * $core_period}]
set ring_budget [expr {0.70 * $ring_period}]
# The shortest outside delay of a core-clock port: the flat timing of the slice
# (run flat-top-9) measured minimum outside delays down to -14 ps at the
# partitions' ports, so every core-clock port is held to -20 ps
set core_min -20.0

# core_clk: request from the top
set_input_delay {*}$outside -max $core_budget $request_inputs
set_input_delay {*}$outside -min $core_min $request_inputs
set_output_delay {*}$outside -max $core_budget $request_outputs
set_output_delay {*}$outside -min $core_min $request_outputs

# core_clk: response to the merge
set_output_delay {*}$outside -max $core_budget $response_outputs
set_output_delay {*}$outside -min $core_min $response_outputs

# core_clk: reset, configuration and phase
set_input_delay {*}$outside -max $core_budget $control_inputs
set_input_delay {*}$outside -min $core_min $control_inputs
set_output_delay {*}$outside -max $core_budget $control_outputs
set_output_delay {*}$outside -min $core_min $control_outputs

# core_clk: demand commands
set_input_delay {*}$outside -max $core_budget $demand_inputs
set_input_delay {*}$outside -min $core_min $demand_inputs
set_output_delay {*}$outside -max $core_budget $demand_outputs
set_output_delay {*}$outside -min $core_min $demand_outputs

# core_clk: sweep commands
set_input_delay {*}$outside -max $core_budget $sweep_inputs
set_input_delay {*}$outside -min $core_min $sweep_inputs
set_output_delay {*}$outside -max $core_budget $sweep_outputs
set_output_delay {*}$outside -min $core_min $sweep_outputs

# core_clk: scan enable and core chains
set_input_delay {*}$outside -max [expr {0.10 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min $core_min [get_ports scan_en]
set_input_delay {*}$outside -max $core_budget $scan_core_inputs
set_input_delay {*}$outside -min $core_min $scan_core_inputs
set_output_delay {*}$outside -max $core_budget $scan_core_outputs
set_output_delay {*}$outside -min $core_min $scan_core_outputs

# ring_clk: register ring and ring chain
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_input_delay {*}$ring_outside -max $ring_budget $scan_ring_inputs
set_input_delay {*}$ring_outside -min 0 $scan_ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $scan_ring_outputs
set_output_delay {*}$ring_outside -min 0 $scan_ring_outputs

# Crossings between core_clk and ring_clk
set crossing_bound 1041.6
# Every crossing is a two-flop synchronizer or data held by the ring node's request and acknowledge handshake. Bound them to one core period, so that held data settles before its request, which needs two edges of the receiving clock to pass the synchronizer, is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound from the core side to the ring side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same for the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
