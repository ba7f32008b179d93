name,figure,value
fps_lane,bench_full_iteration_cycles,299
fps_lane,bench_mbist_cycles,2567
fps_lane,bench_scan_window_from_ns,5781.06
fps_lane,bench_scan_window_to_ns,5842.36
fps_lane,cell_area_um2,4448.3
fps_lane,core_area_um2,14468.8
fps_lane,die_area_um2,14879.9
fps_lane,excepted_endpoints,0
fps_lane,exceptions,6
fps_lane,hold_slack_ns,-0.006733
fps_lane,period_ns,0.943
fps_lane,power_mw,60.6115
fps_lane,setup_slack_ns,9.6e-05
fps_lane,synth_cells,27590
fps_lane,timed_endpoints,24903
fps_lane,wire_length_um,219140
