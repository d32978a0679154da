name,figure,value
tuxford_sru,bench_latency_window_cycles,2111
tuxford_sru,bench_window_cycles,2111
tuxford_sru,cell_area_um2,8543.05
tuxford_sru,core_area_um2,28060.9
tuxford_sru,die_area_um2,29548.5
tuxford_sru,excepted_endpoints,624
tuxford_sru,exceptions,9
tuxford_sru,hold_slack_ns,0.007296
tuxford_sru,max_delays_ns,0.962
tuxford_sru,period_ns,0.962
tuxford_sru,power_mw,87.9926
tuxford_sru,setup_slack_ns,0.036089
tuxford_sru,synth_cells,46923
tuxford_sru,timed_endpoints,47992
tuxford_sru,wire_length_um,291921
