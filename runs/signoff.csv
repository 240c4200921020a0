name,figure,value
hutia_eis,bench_cycles,21448
hutia_eis,bench_idle_end_ns,12467
hutia_eis,bench_idle_sample_ns,7466
hutia_eis,bench_idle_start_ns,2464
hutia_eis,bench_px_per_kcycle,1895
hutia_eis,bench_roll6_px_per_kcycle,1330
hutia_eis,bench_window_end_ns,35231
hutia_eis,bench_window_start_ns,4367
hutia_eis,bench_work_end_ns,21193
hutia_eis,bench_work_start_ns,925
hutia_eis,cell_area_um2,15653.4
hutia_eis,core_area_um2,34861.5
hutia_eis,die_area_um2,36595.9
hutia_eis,excepted_endpoints,10202
hutia_eis,exceptions,32
hutia_eis,hold_slack_ns,0.003195
hutia_eis,max_delays_ns,16
hutia_eis,period_ns,1
hutia_eis,power_mw,77.456
hutia_eis,setup_slack_ns,0.002986
hutia_eis,synth_cells,93700
hutia_eis,timed_endpoints,74738
hutia_eis,wire_length_um,597138
