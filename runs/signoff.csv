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
tuxford_sru_1188,bench_latency_window_cycles,2112
tuxford_sru_1188,bench_window_cycles,2112
tuxford_sru_1188,cell_area_um2,8962.57
tuxford_sru_1188,core_area_um2,28060.9
tuxford_sru_1188,die_area_um2,29548.5
tuxford_sru_1188,excepted_endpoints,620
tuxford_sru_1188,exceptions,10
tuxford_sru_1188,hold_slack_ns,0.00834
tuxford_sru_1188,max_delays_ns,2.0917
tuxford_sru_1188,period_ns,0.8417
tuxford_sru_1188,power_mw,96.1184
tuxford_sru_1188,setup_slack_ns,0.018406
tuxford_sru_1188,synth_cells,48352
tuxford_sru_1188,timed_endpoints,50460
tuxford_sru_1188,wire_length_um,307545
tuxford_sru_1_1,bench_latency_window_cycles,2112
tuxford_sru_1_1,bench_window_cycles,2112
tuxford_sru_1_1,cell_area_um2,8632.54
tuxford_sru_1_1,core_area_um2,28060.9
tuxford_sru_1_1,die_area_um2,29548.5
tuxford_sru_1_1,excepted_endpoints,624
tuxford_sru_1_1,exceptions,9
tuxford_sru_1_1,hold_slack_ns,0.007192
tuxford_sru_1_1,max_delays_ns,0.962
tuxford_sru_1_1,period_ns,0.962
tuxford_sru_1_1,power_mw,87.9941
tuxford_sru_1_1,setup_slack_ns,0.035858
tuxford_sru_1_1,synth_cells,46715
tuxford_sru_1_1,timed_endpoints,47992
tuxford_sru_1_1,wire_length_um,293678
tuxford_sru_1_2,bench_latency_window_cycles,2112
tuxford_sru_1_2,bench_window_cycles,2112
tuxford_sru_1_2,cell_area_um2,8632.54
tuxford_sru_1_2,core_area_um2,28060.9
tuxford_sru_1_2,die_area_um2,29548.5
tuxford_sru_1_2,excepted_endpoints,624
tuxford_sru_1_2,exceptions,9
tuxford_sru_1_2,hold_slack_ns,0.007192
tuxford_sru_1_2,max_delays_ns,0.962
tuxford_sru_1_2,period_ns,0.962
tuxford_sru_1_2,power_mw,87.995
tuxford_sru_1_2,setup_slack_ns,0.035858
tuxford_sru_1_2,synth_cells,46768
tuxford_sru_1_2,timed_endpoints,47992
tuxford_sru_1_2,wire_length_um,293911
tuxford_sru_2160p30,bench_latency_window_cycles,4224
tuxford_sru_2160p30,bench_window_cycles,4224
tuxford_sru_2160p30,cell_area_um2,7661.95
tuxford_sru_2160p30,core_area_um2,26463.6
tuxford_sru_2160p30,die_area_um2,27908.7
tuxford_sru_2160p30,excepted_endpoints,620
tuxford_sru_2160p30,exceptions,10
tuxford_sru_2160p30,hold_slack_ns,0.009711
tuxford_sru_2160p30,max_delays_ns,2.212
tuxford_sru_2160p30,period_ns,0.962
tuxford_sru_2160p30,power_mw,54.5806
tuxford_sru_2160p30,setup_slack_ns,0.045785
tuxford_sru_2160p30,synth_cells,40958
tuxford_sru_2160p30,timed_endpoints,43958
tuxford_sru_2160p30,wire_length_um,284258
tuxford_sru_2_1,bench_latency_window_cycles,2112
tuxford_sru_2_1,bench_window_cycles,2112
tuxford_sru_2_1,cell_area_um2,8997.49
tuxford_sru_2_1,core_area_um2,28060.9
tuxford_sru_2_1,die_area_um2,29548.5
tuxford_sru_2_1,excepted_endpoints,620
tuxford_sru_2_1,exceptions,10
tuxford_sru_2_1,hold_slack_ns,0.009561
tuxford_sru_2_1,max_delays_ns,2.0917
tuxford_sru_2_1,period_ns,0.8417
tuxford_sru_2_1,power_mw,70.9724
tuxford_sru_2_1,setup_slack_ns,0.014254
tuxford_sru_2_1,synth_cells,48707
tuxford_sru_2_1,timed_endpoints,50538
tuxford_sru_2_1,wire_length_um,318702
