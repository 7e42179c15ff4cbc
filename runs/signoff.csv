name,figure,value
prc,bench_subband_cycles,24764
prc,cell_area_um2,21581.3
prc,core_area_um2,45425.1
prc,die_area_um2,47296.7
prc,excepted_endpoints,8
prc,exceptions,6
prc,hold_slack_ns,-0.036848
prc,max_delays_ns,0.889
prc,period_ns,0.889
prc,power_mw,103.69
prc,setup_slack_ns,-3.53095
prc,synth_cells,134370
prc,timed_endpoints,87374
prc,wire_length_um,1.54076e+06
