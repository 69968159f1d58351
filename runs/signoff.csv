name,figure,value
rpe,cell_area_um2,13156.2
rpe,core_area_um2,60529.2
rpe,die_area_um2,63160.6
rpe,excepted_endpoints,11708
rpe,exceptions,19
rpe,hold_slack_ns,-0.21277
rpe,max_delays_ns,0.941
rpe,period_ns,0.941
rpe,power_mw,102.791
rpe,setup_slack_ns,-2.71351
rpe,timed_endpoints,129351
rpe,wire_length_um,774729
