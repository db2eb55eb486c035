name,figure,value
vcb,bench_cycles,33963
vcb,bench_dl_cycles,5698
vcb,bench_dl_words,5698
vcb,cell_area_um2,1.05762e+06
vcb,core_area_um2,3.44179e+06
vcb,die_area_um2,3.52504e+06
vcb,dl_word_rate,1
vcb,excepted_endpoints,5214
vcb,exceptions,22
vcb,hold_slack_ns,0.021585
vcb,max_delays_ns,54.999
vcb,period_ns,8.333
vcb,power_mw,82.7047
vcb,setup_slack_ns,0.243475
vcb,synth_cells,90929
vcb,timed_endpoints,38061
vcb,wire_length_um,4.39976e+06
vcb_eco1,bench_cycles,33963
vcb_eco1,bench_dl_cycles,5698
vcb_eco1,bench_dl_words,5698
vcb_eco1,cell_area_um2,1.06544e+06
vcb_eco1,core_area_um2,3.44179e+06
vcb_eco1,die_area_um2,3.52504e+06
vcb_eco1,dl_word_rate,1
vcb_eco1,excepted_endpoints,5240
vcb_eco1,exceptions,22
vcb_eco1,hold_slack_ns,0.019019
vcb_eco1,max_delays_ns,54.999
vcb_eco1,period_ns,8.333
vcb_eco1,power_mw,83.1948
vcb_eco1,setup_slack_ns,0.197001
vcb_eco1,synth_cells,90791
vcb_eco1,timed_endpoints,38331
vcb_eco1,wire_length_um,4.53157e+06
vcb_eco2,bench_cycles,33963
vcb_eco2,bench_dl_cycles,5698
vcb_eco2,bench_dl_words,5698
vcb_eco2,cell_area_um2,1.06636e+06
vcb_eco2,core_area_um2,3.44179e+06
vcb_eco2,die_area_um2,3.52504e+06
vcb_eco2,dl_word_rate,1
vcb_eco2,excepted_endpoints,5222
vcb_eco2,exceptions,22
vcb_eco2,hold_slack_ns,0.00883
vcb_eco2,max_delays_ns,54.999
vcb_eco2,period_ns,8.333
vcb_eco2,power_mw,83.0187
vcb_eco2,setup_slack_ns,0.236192
vcb_eco2,synth_cells,91631
vcb_eco2,timed_endpoints,38310
vcb_eco2,wire_length_um,4.60022e+06
