name,figure,value
ebla_dds,bench_beam_cycles,127.92
ebla_dds,cell_area_um2,914300
ebla_dds,core_area_um2,8.52139e+06
ebla_dds,die_area_um2,8.61228e+06
ebla_dds,excepted_endpoints,16648
ebla_dds,exceptions,10
ebla_dds,hold_slack_ns,0.149576
ebla_dds,max_delays_ns,11.76
ebla_dds,period_ns,11.76
ebla_dds,power_mw,39.985
ebla_dds,setup_slack_ns,0.303354
ebla_dds,synth_cells,32668
ebla_dds,timed_endpoints,36136
ebla_dds,wire_length_um,6.52155e+06
