name,figure,value
ccs_pipe,bench_cycles,12989
ccs_pipe,bench_idle_end_ns,2952
ccs_pipe,bench_idle_start_ns,689
ccs_pipe,bench_idle_sweep_period,700
ccs_pipe,bench_intake_permille,1000
ccs_pipe,bench_sample_drops,0
ccs_pipe,bench_update_permille,1000
ccs_pipe,bench_window_end_ns,4880
ccs_pipe,bench_window_start_ns,2977
ccs_pipe,cell_area_um2,7283.61
ccs_pipe,core_area_um2,19380
ccs_pipe,die_area_um2,19924.9
ccs_pipe,excepted_endpoints,0
ccs_pipe,exceptions,2
ccs_pipe,hold_slack_ns,0.0074
ccs_pipe,period_ns,0.943
ccs_pipe,power_mw,85.8955
ccs_pipe,setup_slack_ns,0.00299
ccs_pipe,synth_cells,43255
ccs_pipe,timed_endpoints,38288
ccs_pipe,wire_length_um,422327
ccs_pipe_b,bench_cycles,12989
ccs_pipe_b,bench_idle_end_ns,2952
ccs_pipe_b,bench_idle_start_ns,689
ccs_pipe_b,bench_idle_sweep_period,700
ccs_pipe_b,bench_intake_permille,1000
ccs_pipe_b,bench_sample_drops,0
ccs_pipe_b,bench_update_permille,1000
ccs_pipe_b,bench_window_end_ns,4880
ccs_pipe_b,bench_window_start_ns,2977
ccs_pipe_b,cell_area_um2,7283.61
ccs_pipe_b,core_area_um2,19380
ccs_pipe_b,die_area_um2,19924.9
ccs_pipe_b,excepted_endpoints,0
ccs_pipe_b,exceptions,2
ccs_pipe_b,hold_slack_ns,0.0074
ccs_pipe_b,period_ns,0.943
ccs_pipe_b,power_mw,85.8959
ccs_pipe_b,setup_slack_ns,0.002988
ccs_pipe_b,synth_cells,43480
ccs_pipe_b,timed_endpoints,38288
ccs_pipe_b,wire_length_um,422334
ccs_top,bench_cycles,12989
ccs_top,bench_idle_end_ns,2952
ccs_top,bench_idle_start_ns,689
ccs_top,bench_idle_sweep_period,700
ccs_top,bench_intake_permille,1000
ccs_top,bench_sample_drops,0
ccs_top,bench_update_permille,1000
ccs_top,bench_window_end_ns,4880
ccs_top,bench_window_start_ns,2977
ccs_top,cell_area_um2,4006.07
ccs_top,core_area_um2,113072
ccs_top,die_area_um2,114565
ccs_top,excepted_endpoints,0
ccs_top,exceptions,3
ccs_top,hold_slack_ns,0.008689
ccs_top,period_ns,0.943
ccs_top,power_mw,370.11
ccs_top,setup_slack_ns,0.015226
ccs_top,synth_cells,18251
ccs_top,timed_endpoints,23581
ccs_top,wire_length_um,406444
ccs_top_b,bench_cycles,12989
ccs_top_b,bench_idle_end_ns,2952
ccs_top_b,bench_idle_start_ns,689
ccs_top_b,bench_idle_sweep_period,700
ccs_top_b,bench_intake_permille,1000
ccs_top_b,bench_sample_drops,0
ccs_top_b,bench_update_permille,1000
ccs_top_b,bench_window_end_ns,4880
ccs_top_b,bench_window_start_ns,2977
ccs_top_b,cell_area_um2,4006.07
ccs_top_b,core_area_um2,113072
ccs_top_b,die_area_um2,114565
ccs_top_b,excepted_endpoints,0
ccs_top_b,exceptions,3
ccs_top_b,hold_slack_ns,0.00619
ccs_top_b,period_ns,0.943
ccs_top_b,power_mw,370.112
ccs_top_b,setup_slack_ns,0.016333
ccs_top_b,synth_cells,18183
ccs_top_b,timed_endpoints,23583
ccs_top_b,wire_length_um,406905
