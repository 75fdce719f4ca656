name,figure,value
escalante,bench_store_interval,2
escalante,cell_area_um2,971778
escalante,core_area_um2,2.98422e+06
escalante,die_area_um2,6.76e+06
escalante,excepted_endpoints,31388
escalante,exceptions,30
escalante,hold_slack_ns,0.026735
escalante,max_delays_ns,50.28
escalante,multicycles,3
escalante,period_ns,7.14
escalante,power_mw,98.2479
escalante,setup_slack_ns,-0.511545
escalante,synth_cells,49198
escalante,timed_endpoints,93178
escalante,wire_length_um,4.38631e+06
