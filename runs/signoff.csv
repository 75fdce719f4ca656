name,figure,value
escalante,bench_store_interval,1.997
escalante,cell_area_um2,940296
escalante,core_area_um2,2.98422e+06
escalante,die_area_um2,6.76e+06
escalante,excepted_endpoints,31280
escalante,exceptions,28
escalante,hold_slack_ns,-1.72139
escalante,max_delays_ns,50.28
escalante,period_ns,7.14
escalante,power_mw,99.1316
escalante,setup_slack_ns,-16.9296
escalante,synth_cells,49198
escalante,timed_endpoints,93130
escalante,wire_length_um,5.34028e+06
