name,figure,value
vcb,bench_cycles,33963
vcb,bench_dl_cycles,5698
vcb,bench_dl_words,5698
vcb,cell_area_um2,1.05705e+06
vcb,core_area_um2,3.44179e+06
vcb,die_area_um2,3.52504e+06
vcb,dl_word_rate,1
vcb,excepted_endpoints,5228
vcb,exceptions,22
vcb,hold_slack_ns,0.032879
vcb,max_delays_ns,54.999
vcb,period_ns,8.333
vcb,power_mw,81.1215
vcb,setup_slack_ns,0.275246
vcb,synth_cells,91602
vcb,timed_endpoints,38101
vcb,wire_length_um,4.34487e+06
