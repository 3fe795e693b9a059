name,figure,value
eq_branch,bench_gmsk_burst_cycles,650
eq_branch,bench_psk_burst_cycles,1798
eq_branch,cell_area_um2,1.01958e+06
eq_branch,core_area_um2,1.83936e+06
eq_branch,die_area_um2,1.85668e+06
eq_branch,excepted_endpoints,0
eq_branch,exceptions,2
eq_branch,hold_slack_ns,0.026398
eq_branch,period_ns,7.14
eq_branch,power_mw,25.4547
eq_branch,setup_slack_ns,0.041027
eq_branch,synth_cells,68555
eq_branch,timed_endpoints,17978
eq_branch,wire_length_um,3.3125e+06
