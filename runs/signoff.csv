name,figure,value
icov,bench_carrier_cycles,33860
icov,bench_subband_cycles,960
icov,cell_area_um2,24529
icov,core_area_um2,66486.7
icov,die_area_um2,68797.1
icov,excepted_endpoints,1464
icov,exceptions,16
icov,hold_slack_ns,-0.069556
icov,max_delays_ns,0.943
icov,period_ns,0.943
icov,power_mw,102.856
icov,setup_slack_ns,-2.57815
icov,synth_cells,156543
icov,timed_endpoints,90330
icov,wire_length_um,845665
