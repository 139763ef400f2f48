name,figure,value
data_path,bench_data_in_lines_per_cycle,0.5
data_path,bench_data_out_lines_per_cycle,0.5
data_path,bench_lookup_latency_cycles,6
data_path,bench_lookups_per_cycle,1
data_path,bench_refreshes_per_cycle,1
data_path,cell_area_um2,7551.26
data_path,core_area_um2,14656.7
data_path,die_area_um2,15219.2
data_path,excepted_endpoints,280
data_path,exceptions,12
data_path,hold_slack_ns,0.007357
data_path,max_delays_ns,1.0416
data_path,period_ns,1.0416
data_path,power_mw,49.5061
data_path,setup_slack_ns,0.000151
data_path,synth_cells,42104
data_path,timed_endpoints,41720
data_path,wire_length_um,375987
llc_top,bench_data_in_lines_per_cycle,0.5
llc_top,bench_data_out_lines_per_cycle,0.5
llc_top,bench_lookup_latency_cycles,6
llc_top,bench_lookups_per_cycle,1
llc_top,bench_refreshes_per_cycle,1
llc_top,cell_area_um2,2929.38
llc_top,core_area_um2,156788
llc_top,die_area_um2,158608
llc_top,excepted_endpoints,176
llc_top,exceptions,14
llc_top,hold_slack_ns,0.010142
llc_top,max_delays_ns,1.0416
llc_top,period_ns,1.0416
llc_top,power_mw,190.351
llc_top,setup_slack_ns,0.009905
llc_top,synth_cells,11419
llc_top,timed_endpoints,21360
llc_top,wire_length_um,349246
tag_subbank,bench_data_in_lines_per_cycle,0.5
tag_subbank,bench_data_out_lines_per_cycle,0.5
tag_subbank,bench_lookup_latency_cycles,6
tag_subbank,bench_lookups_per_cycle,1
tag_subbank,bench_refreshes_per_cycle,1
tag_subbank,cell_area_um2,3730.66
tag_subbank,core_area_um2,18920.6
tag_subbank,die_area_um2,19531.6
tag_subbank,excepted_endpoints,600
tag_subbank,exceptions,12
tag_subbank,hold_slack_ns,0.008813
tag_subbank,max_delays_ns,1.0416
tag_subbank,period_ns,1.0416
tag_subbank,power_mw,33.561
tag_subbank,setup_slack_ns,0.013092
tag_subbank,synth_cells,26053
tag_subbank,timed_endpoints,17492
tag_subbank,wire_length_um,210756
