name,figure,value
lisbon_nse,bench_macs_per_cycle,24
lisbon_nse,bench_step_cycles,118
lisbon_nse,cell_area_um2,468797
lisbon_nse,core_area_um2,3.92675e+06
lisbon_nse,die_area_um2,3.95779e+06
lisbon_nse,excepted_endpoints,3522
lisbon_nse,exceptions,20
lisbon_nse,hold_slack_ns,0.05035
lisbon_nse,max_delays_ns,67.14
lisbon_nse,period_ns,7.14
lisbon_nse,power_mw,27.7479
lisbon_nse,setup_slack_ns,0.064779
lisbon_nse,synth_cells,15330
lisbon_nse,timed_endpoints,21161
lisbon_nse,wire_length_um,2.5504e+06
lisbon_nse_rev1,bench_macs_per_cycle,24
lisbon_nse_rev1,bench_step_cycles,118
lisbon_nse_rev1,cell_area_um2,469988
lisbon_nse_rev1,core_area_um2,3.92675e+06
lisbon_nse_rev1,die_area_um2,3.95779e+06
lisbon_nse_rev1,excepted_endpoints,3522
lisbon_nse_rev1,exceptions,20
lisbon_nse_rev1,hold_slack_ns,0.05035
lisbon_nse_rev1,max_delays_ns,67.14
lisbon_nse_rev1,period_ns,7.14
lisbon_nse_rev1,power_mw,27.7575
lisbon_nse_rev1,setup_slack_ns,0.037041
lisbon_nse_rev1,synth_cells,15490
lisbon_nse_rev1,timed_endpoints,21161
lisbon_nse_rev1,wire_length_um,2.56851e+06
nse_tile,bench_macs_per_cycle,24
nse_tile,bench_step_cycles,118
nse_tile,cell_area_um2,164390
nse_tile,core_area_um2,254415
nse_tile,die_area_um2,263088
nse_tile,excepted_endpoints,32
nse_tile,exceptions,8
nse_tile,hold_slack_ns,0.075325
nse_tile,max_delays_ns,23.57
nse_tile,period_ns,7.14
nse_tile,power_mw,1.13385
nse_tile,setup_slack_ns,0.145226
nse_tile,synth_cells,11438
nse_tile,timed_endpoints,3521
nse_tile,wire_length_um,407685
