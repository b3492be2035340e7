name,figure,value
mcs_bank,bench_cycles,19501
mcs_bank,bench_pair_cycles,36
mcs_bank,bench_power_from_ns,4748.6
mcs_bank,bench_power_to_ns,11321.3
mcs_bank,cell_area_um2,4274.54
mcs_bank,core_area_um2,19409.4
mcs_bank,die_area_um2,20018.5
mcs_bank,excepted_endpoints,0
mcs_bank,exceptions,4
mcs_bank,hold_slack_ns,0.010286
mcs_bank,period_ns,0.9434
mcs_bank,power_mw,34.1301
mcs_bank,setup_slack_ns,0.010166
mcs_bank,synth_cells,28633
mcs_bank,timed_endpoints,16002
mcs_bank,wire_length_um,266250
