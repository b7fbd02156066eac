name,figure,value
drv,bench_frame_cycles,951610
drv,bench_solve_cycles,29463
drv,cell_area_um2,309148
drv,core_area_um2,4.25177e+06
drv,die_area_um2,4.38609e+06
drv,excepted_endpoints,1032
drv,exceptions,10
drv,hold_slack_ns,0.013369
drv,max_delays_ns,12
drv,period_ns,12
drv,power_mw,70.3866
drv,setup_slack_ns,-0.025238
drv,synth_cells,24490
drv,timed_endpoints,23982
drv,wire_length_um,1.90299e+06
