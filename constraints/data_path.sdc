# data_path functional mode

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
set typical_only [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port groups
set data_array_inputs [get_ports {da_rdata[*] da_rvalid da_phase}]
set data_array_outputs [get_ports {da_cmd[*] da_wdata[*]}]
set data_in_inputs [get_ports {mdin_valid mdin_flit[*]}]
set data_in_outputs [get_ports {mdin_credit line_valid line_buffer[*]}]
set data_out_inputs [get_ports mdout_credit]
set data_out_outputs [get_ports {mdout_valid mdout_flit[*] rdrsp_valid rdrsp_flit[*]}]
set memory_inputs [get_ports memreq_credit]
set memory_outputs [get_ports {memreq_valid memreq_flit[*]}]
set control_inputs [get_ports rst_n]
set command_inputs [get_ports {dmd_valid[*] dmd_op[*] dmd_set[*] dmd_way[*] dmd_buffer[*] dmd_txid[*] dmd_state[*] dmd_dirty[*] swp_valid[*] swp_op[*] swp_set[*] swp_way[*] swp_tag[*] swp_urgent[*]}]
set command_outputs [get_ports {dmd_done[*] swp_done[*] wb_ticket[*]}]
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

# core_clk: data-array port
set_input_delay {*}$outside -max $core_budget $data_array_inputs
set_input_delay {*}$outside -min $core_min $data_array_inputs
set_output_delay {*}$outside -max $core_budget $data_array_outputs
set_output_delay {*}$outside -min $core_min $data_array_outputs

# core_clk: mesh write data and line buffers
set_input_delay {*}$outside -max $core_budget $data_in_inputs
set_input_delay {*}$outside -min $core_min $data_in_inputs
set_output_delay {*}$outside -max $core_budget $data_in_outputs
set_output_delay {*}$outside -min $core_min $data_in_outputs

# core_clk: mesh read data and read responses
set_input_delay {*}$outside -max $core_budget $data_out_inputs
set_input_delay {*}$outside -min $core_min $data_out_inputs
set_output_delay {*}$outside -max $core_budget $data_out_outputs
set_output_delay {*}$outside -min $core_min $data_out_outputs

# core_clk: writeback announcements
set_input_delay {*}$outside -max $core_budget $memory_inputs
set_input_delay {*}$outside -min $core_min $memory_inputs
set_output_delay {*}$outside -max $core_budget $memory_outputs
set_output_delay {*}$outside -min $core_min $memory_outputs

# core_clk: reset
set_input_delay {*}$outside -max $core_budget $control_inputs
set_input_delay {*}$outside -min $core_min $control_inputs

# core_clk: demand and sweep commands of the four sub-banks
set_input_delay {*}$outside -max $core_budget $command_inputs
set_input_delay {*}$outside -min $core_min $command_inputs
set_output_delay {*}$outside -max $core_budget $command_outputs
set_output_delay {*}$outside -min $core_min $command_outputs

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
