name,figure,value
chiayi_de,bench_latency_cycles,2926
chiayi_de,bench_latency_spread_cycles,0
chiayi_de,bench_line_cycles,1440
chiayi_de,bench_pixels_per_clock,1
chiayi_de,cell_area_um2,505765
chiayi_de,core_area_um2,5.18813e+06
chiayi_de,die_area_um2,5.29139e+06
chiayi_de,excepted_endpoints,1434
chiayi_de,exceptions,16
chiayi_de,hold_slack_ns,0.031373
chiayi_de,latency_beyond_three_lines,-1394
chiayi_de,max_delays_ns,10
chiayi_de,period_ns,12.626
chiayi_de,power_mw,133.138
chiayi_de,setup_slack_ns,0.49217
chiayi_de,synth_cells,63190
chiayi_de,timed_endpoints,23700
chiayi_de,wire_length_um,2.13498e+06
