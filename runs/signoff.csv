name,figure,value
lisbon_nse,bench_macs_per_cycle,24
lisbon_nse,bench_step_cycles,118
lisbon_nse,cell_area_um2,459101
lisbon_nse,core_area_um2,3.92675e+06
lisbon_nse,die_area_um2,3.95779e+06
lisbon_nse,excepted_endpoints,2554
lisbon_nse,exceptions,20
lisbon_nse,hold_slack_ns,0.070164
lisbon_nse,max_delays_ns,67.14
lisbon_nse,period_ns,7.14
lisbon_nse,power_mw,87.4256
lisbon_nse,setup_slack_ns,0.373208
lisbon_nse,synth_cells,14600
lisbon_nse,timed_endpoints,21482
lisbon_nse,wire_length_um,2.49315e+06
nse_tile,bench_macs_per_cycle,24
nse_tile,bench_step_cycles,118
nse_tile,cell_area_um2,164363
nse_tile,core_area_um2,254415
nse_tile,die_area_um2,263088
nse_tile,excepted_endpoints,32
nse_tile,exceptions,8
nse_tile,hold_slack_ns,0.078203
nse_tile,max_delays_ns,23.57
nse_tile,period_ns,7.14
nse_tile,power_mw,8.3556
nse_tile,setup_slack_ns,0.193585
nse_tile,synth_cells,11438
nse_tile,timed_endpoints,3521
nse_tile,wire_length_um,408323
