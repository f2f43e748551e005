name,figure,value
seabreeze_tmo,bench_mpixel_per_s,148.65
seabreeze_tmo,cell_area_um2,671549
seabreeze_tmo,core_area_um2,4.62982e+06
seabreeze_tmo,die_area_um2,4.76661e+06
seabreeze_tmo,excepted_endpoints,1608
seabreeze_tmo,exceptions,16
seabreeze_tmo,hold_slack_ns,0.08108
seabreeze_tmo,max_delays_ns,9.434
seabreeze_tmo,period_ns,9.434
seabreeze_tmo,power_mw,185.501
seabreeze_tmo,setup_slack_ns,0.295912
seabreeze_tmo,synth_cells,47371
seabreeze_tmo,timed_endpoints,61639
seabreeze_tmo,wire_length_um,2.71251e+06
