name,figure,value
zelkova_rae,bench_frame_cycles,41650
zelkova_rae,bench_pass2_from_ns,654573
zelkova_rae,bench_pass2_to_ns,765202
zelkova_rae,bench_result_latency_cycles,41649
zelkova_rae,bench_virus_from_ns,219993
zelkova_rae,bench_virus_to_ns,254831
zelkova_rae,cell_area_um2,641496
zelkova_rae,core_area_um2,3.63047e+06
zelkova_rae,die_area_um2,3.69889e+06
zelkova_rae,die_aspect_ratio,1.40007
zelkova_rae,excepted_endpoints,8
zelkova_rae,exceptions,9
zelkova_rae,hold_slack_ns,0.061695
zelkova_rae,max_delays_ns,25.53
zelkova_rae,period_ns,8.51
zelkova_rae,power_mw,59.7148
zelkova_rae,setup_slack_ns,0.530336
zelkova_rae,synth_cells,30605
zelkova_rae,timed_endpoints,23563
zelkova_rae,wire_length_um,2.76939e+06
zelkova_rae-eco,bench_frame_cycles,41650
zelkova_rae-eco,bench_pass2_from_ns,654573
zelkova_rae-eco,bench_pass2_to_ns,765202
zelkova_rae-eco,bench_result_latency_cycles,41649
zelkova_rae-eco,bench_virus_from_ns,219993
zelkova_rae-eco,bench_virus_to_ns,254831
zelkova_rae-eco,cell_area_um2,652529
zelkova_rae-eco,core_area_um2,3.63047e+06
zelkova_rae-eco,die_area_um2,3.69889e+06
zelkova_rae-eco,die_aspect_ratio,1.40007
zelkova_rae-eco,excepted_endpoints,8
zelkova_rae-eco,exceptions,9
zelkova_rae-eco,hold_slack_ns,0.061098
zelkova_rae-eco,max_delays_ns,25.53
zelkova_rae-eco,period_ns,8.51
zelkova_rae-eco,power_mw,59.7312
zelkova_rae-eco,setup_slack_ns,0.530175
zelkova_rae-eco,synth_cells,30597
zelkova_rae-eco,timed_endpoints,23568
zelkova_rae-eco,wire_length_um,2.78061e+06
zelkova_rae-g125,bench_frame_cycles,41650
zelkova_rae-g125,bench_pass2_from_ns,615345
zelkova_rae-g125,bench_pass2_to_ns,719344
zelkova_rae-g125,bench_result_latency_cycles,41649
zelkova_rae-g125,bench_virus_from_ns,206809
zelkova_rae-g125,bench_virus_to_ns,239560
zelkova_rae-g125,cell_area_um2,653024
zelkova_rae-g125,core_area_um2,3.63047e+06
zelkova_rae-g125,die_area_um2,3.69889e+06
zelkova_rae-g125,die_aspect_ratio,1.40007
zelkova_rae-g125,excepted_endpoints,8
zelkova_rae-g125,exceptions,9
zelkova_rae-g125,hold_slack_ns,0.031652
zelkova_rae-g125,max_delays_ns,24
zelkova_rae-g125,period_ns,8
zelkova_rae-g125,power_mw,63.0323
zelkova_rae-g125,setup_slack_ns,0.16118
zelkova_rae-g125,synth_cells,31063
zelkova_rae-g125,timed_endpoints,23530
zelkova_rae-g125,wire_length_um,2.81256e+06
zelkova_rae-g125-lp,bench_frame_cycles,41650
zelkova_rae-g125-lp,bench_pass2_from_ns,615345
zelkova_rae-g125-lp,bench_pass2_to_ns,719344
zelkova_rae-g125-lp,bench_result_latency_cycles,41649
zelkova_rae-g125-lp,bench_virus_from_ns,206809
zelkova_rae-g125-lp,bench_virus_to_ns,239560
zelkova_rae-g125-lp,cell_area_um2,681220
zelkova_rae-g125-lp,core_area_um2,3.63047e+06
zelkova_rae-g125-lp,die_area_um2,3.69889e+06
zelkova_rae-g125-lp,die_aspect_ratio,1.40007
zelkova_rae-g125-lp,excepted_endpoints,8
zelkova_rae-g125-lp,exceptions,9
zelkova_rae-g125-lp,hold_slack_ns,0.053723
zelkova_rae-g125-lp,max_delays_ns,24
zelkova_rae-g125-lp,period_ns,8
zelkova_rae-g125-lp,power_mw,54.7688
zelkova_rae-g125-lp,setup_slack_ns,0.250941
zelkova_rae-g125-lp,synth_cells,31510
zelkova_rae-g125-lp,timed_endpoints,25282
zelkova_rae-g125-lp,wire_length_um,2.95219e+06
zelkova_rae-metal,bench_frame_cycles,41650
zelkova_rae-metal,bench_pass2_from_ns,654573
zelkova_rae-metal,bench_pass2_to_ns,765202
zelkova_rae-metal,bench_result_latency_cycles,41649
zelkova_rae-metal,bench_virus_from_ns,219993
zelkova_rae-metal,bench_virus_to_ns,254831
zelkova_rae-metal,cell_area_um2,652529
zelkova_rae-metal,core_area_um2,3.63047e+06
zelkova_rae-metal,die_area_um2,3.69889e+06
zelkova_rae-metal,die_aspect_ratio,1.40007
zelkova_rae-metal,excepted_endpoints,8
zelkova_rae-metal,exceptions,9
zelkova_rae-metal,hold_slack_ns,0.061238
zelkova_rae-metal,max_delays_ns,25.53
zelkova_rae-metal,period_ns,8.51
zelkova_rae-metal,power_mw,59.7522
zelkova_rae-metal,setup_slack_ns,0.530733
zelkova_rae-metal,synth_cells,30711
zelkova_rae-metal,timed_endpoints,23588
zelkova_rae-metal,wire_length_um,2.78653e+06
zelkova_rae-sq,bench_frame_cycles,41650
zelkova_rae-sq,bench_pass2_from_ns,615345
zelkova_rae-sq,bench_pass2_to_ns,719344
zelkova_rae-sq,bench_result_latency_cycles,41649
zelkova_rae-sq,bench_virus_from_ns,206809
zelkova_rae-sq,bench_virus_to_ns,239560
zelkova_rae-sq,cell_area_um2,662733
zelkova_rae-sq,core_area_um2,3.6758e+06
zelkova_rae-sq,die_area_um2,3.74562e+06
zelkova_rae-sq,die_aspect_ratio,1
zelkova_rae-sq,excepted_endpoints,8
zelkova_rae-sq,exceptions,9
zelkova_rae-sq,hold_slack_ns,0.057482
zelkova_rae-sq,max_delays_ns,24
zelkova_rae-sq,period_ns,8
zelkova_rae-sq,power_mw,52.9896
zelkova_rae-sq,setup_slack_ns,0.313641
zelkova_rae-sq,synth_cells,31510
zelkova_rae-sq,timed_endpoints,24122
zelkova_rae-sq,wire_length_um,2.98541e+06
zelkova_rae-sq-metal,bench_frame_cycles,41650
zelkova_rae-sq-metal,bench_pass2_from_ns,615345
zelkova_rae-sq-metal,bench_pass2_to_ns,719344
zelkova_rae-sq-metal,bench_result_latency_cycles,41649
zelkova_rae-sq-metal,bench_virus_from_ns,206809
zelkova_rae-sq-metal,bench_virus_to_ns,239560
zelkova_rae-sq-metal,cell_area_um2,662733
zelkova_rae-sq-metal,core_area_um2,3.6758e+06
zelkova_rae-sq-metal,die_area_um2,3.74562e+06
zelkova_rae-sq-metal,die_aspect_ratio,1
zelkova_rae-sq-metal,excepted_endpoints,8
zelkova_rae-sq-metal,exceptions,9
zelkova_rae-sq-metal,hold_slack_ns,0.054702
zelkova_rae-sq-metal,max_delays_ns,24
zelkova_rae-sq-metal,period_ns,8
zelkova_rae-sq-metal,power_mw,53.0059
zelkova_rae-sq-metal,setup_slack_ns,0.313641
zelkova_rae-sq-metal,synth_cells,32391
zelkova_rae-sq-metal,timed_endpoints,24127
zelkova_rae-sq-metal,wire_length_um,2.99642e+06
