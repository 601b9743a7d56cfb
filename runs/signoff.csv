name,figure,value
cls_engine,bench_cycles,25218
cls_engine,bench_cycles_per_key,5
cls_engine,bench_latency_cycles,42
cls_engine,bench_window_end_ns,18156.5
cls_engine,bench_window_start_ns,15934.5
cls_engine,cell_area_um2,2767.27
cls_engine,core_area_um2,15060.5
cls_engine,die_area_um2,15634.8
cls_engine,excepted_endpoints,0
cls_engine,exceptions,12
cls_engine,hold_slack_ns,0.003118
cls_engine,period_ns,1.111
cls_engine,power_mw,31.4748
cls_engine,setup_slack_ns,0.017345
cls_engine,synth_cells,20919
cls_engine,timed_endpoints,24036
cls_engine,wire_length_um,199241
coati_cls,bench_cycles,25218
coati_cls,bench_cycles_per_key,5
coati_cls,bench_latency_cycles,42
coati_cls,bench_window_end_ns,18156.5
coati_cls,bench_window_start_ns,15934.5
coati_cls,cell_area_um2,2435.4
coati_cls,core_area_um2,81195.3
coati_cls,die_area_um2,82469.1
coati_cls,excepted_endpoints,5528
coati_cls,exceptions,25
coati_cls,hold_slack_ns,0.001293
coati_cls,max_delays_ns,3.333
coati_cls,period_ns,1.111
coati_cls,power_mw,142.043
coati_cls,setup_slack_ns,0.022502
coati_cls,synth_cells,13674
coati_cls,timed_endpoints,34518
coati_cls,wire_length_um,299512
coati_cls_eco,bench_cycles,25217
coati_cls_eco,bench_cycles_per_key,5
coati_cls_eco,bench_latency_cycles,42
coati_cls_eco,bench_window_end_ns,18155.4
coati_cls_eco,bench_window_start_ns,15933.4
coati_cls_eco,cell_area_um2,2394.02
coati_cls_eco,core_area_um2,81195.3
coati_cls_eco,die_area_um2,82469.1
coati_cls_eco,excepted_endpoints,5936
coati_cls_eco,exceptions,25
coati_cls_eco,hold_slack_ns,0.004007
coati_cls_eco,max_delays_ns,3.333
coati_cls_eco,period_ns,1.111
coati_cls_eco,power_mw,142.006
coati_cls_eco,setup_slack_ns,0.028482
coati_cls_eco,synth_cells,13601
coati_cls_eco,timed_endpoints,34503
coati_cls_eco,wire_length_um,308713
