name,figure,value
data_path,bench_data_in_lines_per_cycle,0.5
data_path,bench_data_out_lines_per_cycle,0.5
data_path,bench_lookup_latency_cycles,6
data_path,bench_lookups_per_cycle,1
data_path,bench_refreshes_per_cycle,1
data_path,cell_area_um2,7222.23
data_path,core_area_um2,14556.7
data_path,die_area_um2,15116.5
data_path,excepted_endpoints,280
data_path,exceptions,12
data_path,hold_slack_ns,0.003094
data_path,max_delays_ns,1.0416
data_path,period_ns,1.0416
data_path,power_mw,48.8844
data_path,setup_slack_ns,-0.030027
data_path,synth_cells,42857
data_path,timed_endpoints,39684
data_path,wire_length_um,389143
tag_subbank,bench_data_in_lines_per_cycle,0.5
tag_subbank,bench_data_out_lines_per_cycle,0.5
tag_subbank,bench_lookup_latency_cycles,6
tag_subbank,bench_lookups_per_cycle,1
tag_subbank,bench_refreshes_per_cycle,1
tag_subbank,cell_area_um2,3428.88
tag_subbank,core_area_um2,18430.1
tag_subbank,die_area_um2,19034.8
tag_subbank,excepted_endpoints,600
tag_subbank,exceptions,12
tag_subbank,hold_slack_ns,0.004494
tag_subbank,max_delays_ns,1.0416
tag_subbank,period_ns,1.0416
tag_subbank,power_mw,31.979
tag_subbank,setup_slack_ns,0.016481
tag_subbank,synth_cells,24074
tag_subbank,timed_endpoints,15400
tag_subbank,wire_length_um,193720
