name,figure,value
drv,bench_frame_cycles,951616
drv,bench_solve_cycles,29464
drv,cell_area_um2,293689
drv,core_area_um2,4.25177e+06
drv,die_area_um2,4.38609e+06
drv,die_aspect,1.29349
drv,excepted_endpoints,851
drv,exceptions,10
drv,hold_slack_ns,0.047714
drv,max_delays_ns,12
drv,period_ns,12
drv,power_mw,66.2745
drv,setup_slack_ns,0.368149
drv,synth_cells,24629
drv,timed_endpoints,29199
drv,wire_length_um,1.83511e+06
drv_eco,bench_frame_cycles,951616
drv_eco,bench_solve_cycles,29464
drv_eco,cell_area_um2,300344
drv_eco,core_area_um2,4.25177e+06
drv_eco,die_area_um2,4.38609e+06
drv_eco,excepted_endpoints,851
drv_eco,exceptions,10
drv_eco,hold_slack_ns,0.02788
drv_eco,max_delays_ns,12
drv_eco,period_ns,12
drv_eco,power_mw,66.3629
drv_eco,setup_slack_ns,0.766763
drv_eco,synth_cells,24629
drv_eco,timed_endpoints,29199
drv_eco,wire_length_um,1.84866e+06
