name,figure,value
roach_ploc,bench_build_cycles,10899
roach_ploc,bench_builds,8
roach_ploc,bench_pass_clusters,8329
roach_ploc,bench_passes,115
roach_ploc,bench_window_radius,5
roach_ploc,cell_area_um2,7741.12
roach_ploc,core_area_um2,29391.1
roach_ploc,die_area_um2,30985.6
roach_ploc,die_aspect_ratio,2
roach_ploc,excepted_endpoints,180
roach_ploc,exceptions,14
roach_ploc,hold_slack_ns,0.006352
roach_ploc,max_delays_ns,0.889
roach_ploc,pass_bound_excess_cycles,-139
roach_ploc,period_ns,0.889
roach_ploc,power_mw,70.913
roach_ploc,setup_slack_ns,0.005008
roach_ploc,synth_cells,55915
roach_ploc,timed_endpoints,26326
roach_ploc,wire_length_um,278824
roach_ploc_1g25,bench_build_cycles,11014
roach_ploc_1g25,bench_builds,8
roach_ploc_1g25,bench_pass_clusters,8329
roach_ploc_1g25,bench_passes,115
roach_ploc_1g25,bench_window_radius,5
roach_ploc_1g25,cell_area_um2,7937.5
roach_ploc_1g25,core_area_um2,29391.1
roach_ploc_1g25,die_area_um2,30985.6
roach_ploc_1g25,die_aspect_ratio,2
roach_ploc_1g25,excepted_endpoints,180
roach_ploc_1g25,exceptions,14
roach_ploc_1g25,hold_slack_ns,0.00539
roach_ploc_1g25,max_delays_ns,0.8
roach_ploc_1g25,pass_bound_excess_cycles,-24
roach_ploc_1g25,period_ns,0.8
roach_ploc_1g25,power_mw,75.8949
roach_ploc_1g25,setup_slack_ns,0.005
roach_ploc_1g25,synth_cells,57482
roach_ploc_1g25,timed_endpoints,28062
roach_ploc_1g25,wire_length_um,287156
roach_ploc_1g25,workload_build_ns,8811.2
roach_ploc_eco,bench_build_cycles,10899
roach_ploc_eco,bench_builds,8
roach_ploc_eco,bench_pass_clusters,8329
roach_ploc_eco,bench_passes,115
roach_ploc_eco,bench_window_radius,5
roach_ploc_eco,cell_area_um2,7741.12
roach_ploc_eco,core_area_um2,29391.1
roach_ploc_eco,die_area_um2,30985.6
roach_ploc_eco,die_aspect_ratio,2
roach_ploc_eco,excepted_endpoints,180
roach_ploc_eco,exceptions,14
roach_ploc_eco,hold_slack_ns,0.006352
roach_ploc_eco,max_delays_ns,0.889
roach_ploc_eco,pass_bound_excess_cycles,-139
roach_ploc_eco,period_ns,0.889
roach_ploc_eco,power_mw,70.9128
roach_ploc_eco,setup_slack_ns,0.005008
roach_ploc_eco,synth_cells,55757
roach_ploc_eco,timed_endpoints,26326
roach_ploc_eco,wire_length_um,278834
