name,figure,value
escalante,bench_store_interval,2
escalante,cell_area_um2,1.05981e+06
escalante,core_area_um2,3.13163e+06
escalante,die_area_um2,6.76e+06
escalante,excepted_endpoints,33732
escalante,exceptions,30
escalante,hold_slack_ns,0.025763
escalante,max_delays_ns,50.28
escalante,multicycles,3
escalante,period_ns,7.14
escalante,power_mw,104.93
escalante,setup_slack_ns,0.041368
escalante,synth_cells,94146
escalante,timed_endpoints,100306
escalante,wire_length_um,4.88405e+06
