name,figure,value
mcs_bank,bench_cycles,19501
mcs_bank,bench_pair_cycles,36
mcs_bank,bench_power_from_ns,4748.6
mcs_bank,bench_power_to_ns,11321.3
mcs_bank,cell_area_um2,4271.33
mcs_bank,core_area_um2,19409.4
mcs_bank,die_area_um2,20018.5
mcs_bank,excepted_endpoints,0
mcs_bank,exceptions,4
mcs_bank,hold_slack_ns,0.009952
mcs_bank,period_ns,0.9434
mcs_bank,power_mw,34.1232
mcs_bank,setup_slack_ns,0.002253
mcs_bank,synth_cells,28633
mcs_bank,timed_endpoints,16002
mcs_bank,wire_length_um,265728
mcs_top,bench_cycles,19501
mcs_top,bench_pair_cycles,36
mcs_top,bench_power_from_ns,4748.6
mcs_top,bench_power_to_ns,11321.3
mcs_top,cell_area_um2,5129.54
mcs_top,core_area_um2,221744
mcs_top,die_area_um2,223821
mcs_top,excepted_endpoints,260
mcs_top,exceptions,14
mcs_top,hold_slack_ns,0.01046
mcs_top,max_delays_ns,10.9434
mcs_top,period_ns,0.9434
mcs_top,power_mw,287.439
mcs_top,setup_slack_ns,0.020406
mcs_top,synth_cells,27198
mcs_top,timed_endpoints,21476
mcs_top,wire_length_um,1.31694e+06
