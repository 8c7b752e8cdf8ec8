name,figure,value
ebla_dds,bench_beam_cycles,64.92
ebla_dds,cell_area_um2,926592
ebla_dds,core_area_um2,8.76392e+06
ebla_dds,die_area_um2,8.85611e+06
ebla_dds,excepted_endpoints,17142
ebla_dds,exceptions,10
ebla_dds,hold_slack_ns,0.094489
ebla_dds,max_delays_ns,11.76
ebla_dds,period_ns,11.76
ebla_dds,power_mw,48.0339
ebla_dds,setup_slack_ns,0.364258
ebla_dds,synth_cells,44537
ebla_dds,timed_endpoints,38611
ebla_dds,wire_length_um,5.26492e+06
