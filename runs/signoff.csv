name,figure,value
escalante,bench_store_interval,2
escalante,cell_area_um2,1.07785e+06
escalante,core_area_um2,3.13163e+06
escalante,die_area_um2,6.76e+06
escalante,excepted_endpoints,33712
escalante,exceptions,29
escalante,hold_slack_ns,0.050486
escalante,max_delays_ns,50.28
escalante,multicycles,3
escalante,period_ns,7.14
escalante,power_mw,104.302
escalante,setup_slack_ns,0.051309
escalante,synth_cells,93563
escalante,timed_endpoints,108248
escalante,wire_length_um,4.89111e+06
