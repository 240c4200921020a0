name,figure,value
hutia_eis,bench_cycles,22983
hutia_eis,bench_idle_end_ns,12467
hutia_eis,bench_idle_sample_ns,7466
hutia_eis,bench_idle_start_ns,2464
hutia_eis,bench_px_per_kcycle,1762
hutia_eis,bench_roll6_px_per_kcycle,1159
hutia_eis,bench_window_end_ns,35230
hutia_eis,bench_window_start_ns,4366
hutia_eis,bench_work_end_ns,22709
hutia_eis,bench_work_start_ns,916
hutia_eis,cell_area_um2,14956
hutia_eis,core_area_um2,34863.8
hutia_eis,die_area_um2,36593.6
hutia_eis,excepted_endpoints,12470
hutia_eis,exceptions,32
hutia_eis,hold_slack_ns,0.004841
hutia_eis,max_delays_ns,16
hutia_eis,period_ns,1
hutia_eis,power_mw,72.0613
hutia_eis,setup_slack_ns,-0.05041
hutia_eis,synth_cells,87915
hutia_eis,timed_endpoints,71410
hutia_eis,wire_length_um,583860
