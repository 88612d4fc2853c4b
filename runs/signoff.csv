name,figure,value
libeccio_duc,bench_composite_interval_cycles,2
libeccio_duc,bench_cycles,36614
libeccio_duc,bench_update_cycles,8226
libeccio_duc,cell_area_um2,8959.89
libeccio_duc,core_area_um2,21863
libeccio_duc,die_area_um2,25274.7
libeccio_duc,excepted_endpoints,4
libeccio_duc,exceptions,4
libeccio_duc,hold_slack_ns,0.000459
libeccio_duc,max_delays_ns,0.941
libeccio_duc,period_ns,0.941176
libeccio_duc,power_mw,49.2425
libeccio_duc,setup_slack_ns,0.016149
libeccio_duc,synth_cells,60769
libeccio_duc,timed_endpoints,30031
libeccio_duc,wire_length_um,362314
