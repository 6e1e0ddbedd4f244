name,figure,value
conga_ddm,bench_segment_cycles,776
conga_ddm,cell_area_um2,946430
conga_ddm,core_area_um2,3.93531e+06
conga_ddm,die_area_um2,4.02145e+06
conga_ddm,excepted_endpoints,16576
conga_ddm,exceptions,14
conga_ddm,hold_slack_ns,0.027744
conga_ddm,max_delays_ns,12
conga_ddm,period_ns,12.219
conga_ddm,power_mw,164.59
conga_ddm,setup_slack_ns,-0.119961
conga_ddm,synth_cells,86736
conga_ddm,timed_endpoints,73403
conga_ddm,wire_length_um,4.36649e+06
