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
