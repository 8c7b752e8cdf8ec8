name,figure,value
ebla_dds,bench_beam_cycles,127.92
ebla_dds,cell_area_um2,838732
ebla_dds,core_area_um2,8.52139e+06
ebla_dds,die_area_um2,8.61228e+06
ebla_dds,excepted_endpoints,16128
ebla_dds,exceptions,10
ebla_dds,hold_slack_ns,0.099646
ebla_dds,max_delays_ns,11.76
ebla_dds,period_ns,11.76
ebla_dds,power_mw,37.9549
ebla_dds,setup_slack_ns,-0.194232
ebla_dds,synth_cells,32238
ebla_dds,timed_endpoints,35588
ebla_dds,wire_length_um,6.52165e+06
