name,figure,value
howlite,bench_invalid_row_cycles,580
howlite,bench_plate_row_cycles,585
howlite,bench_row_cycles,546
howlite,cell_area_um2,1.17074e+06
howlite,core_area_um2,2.85421e+06
howlite,die_area_um2,2.93014e+06
howlite,excepted_endpoints,332
howlite,exceptions,16
howlite,hold_slack_ns,-0.192443
howlite,max_delays_ns,47.407
howlite,period_ns,7.407
howlite,power_mw,109.575
howlite,setup_slack_ns,-0.911982
howlite,synth_cells,58288
howlite,timed_endpoints,29908
howlite,wire_length_um,4.86153e+06
