name,figure,value
icov,bench_carrier_cycles,33860
icov,bench_subband_cycles,960
icov,cell_area_um2,23837.8
icov,core_area_um2,66486.7
icov,die_area_um2,68797.1
icov,excepted_endpoints,1456
icov,exceptions,16
icov,hold_slack_ns,-0.005207
icov,max_delays_ns,0.943
icov,period_ns,0.943
icov,power_mw,95.1307
icov,setup_slack_ns,0.001554
icov,synth_cells,154272
icov,timed_endpoints,93292
icov,wire_length_um,848884
