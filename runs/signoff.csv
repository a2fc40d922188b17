name,figure,value
ric_antenna,bench_clean_latency,5
ric_antenna,bench_samples_lost,0
ric_antenna,bench_taps,12
ric_antenna,bench_update_cycles,672
ric_antenna,cell_area_um2,5616.39
ric_antenna,core_area_um2,9331.93
ric_antenna,die_area_um2,9780.41
ric_antenna,excepted_endpoints,0
ric_antenna,exceptions,0
ric_antenna,hold_slack_ns,0.004456
ric_antenna,period_ns,0.813802
ric_antenna,power_mw,10.8937
ric_antenna,setup_slack_ns,0.024105
ric_antenna,synth_cells,40372
ric_antenna,timed_endpoints,28952
ric_antenna,wire_length_um,150923
