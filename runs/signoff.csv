name,figure,value
pcd_slice,bench_frame_interval_cycles,2048
pcd_slice,bench_idle_window_end_ns,19116
pcd_slice,bench_idle_window_start_ns,298
pcd_slice,bench_latency_cycles,4100
pcd_slice,cell_area_um2,10183.9
pcd_slice,core_area_um2,30559.1
pcd_slice,die_area_um2,32098.1
pcd_slice,excepted_endpoints,192
pcd_slice,exceptions,16
pcd_slice,hold_slack_ns,0.006957
pcd_slice,max_delays_ns,0.941
pcd_slice,period_ns,0.941
pcd_slice,power_mw,41.2763
pcd_slice,setup_slack_ns,0.031306
pcd_slice,synth_cells,63463
pcd_slice,timed_endpoints,51530
pcd_slice,wire_length_um,506152
