name,figure,value
seabreeze_tmo,bench_mpixel_per_s,148.65
seabreeze_tmo,cell_area_um2,682214
seabreeze_tmo,core_area_um2,2.38041e+06
seabreeze_tmo,die_area_um2,4.30752e+06
seabreeze_tmo,excepted_endpoints,1612
seabreeze_tmo,exceptions,16
seabreeze_tmo,hold_slack_ns,0.104499
seabreeze_tmo,max_delays_ns,9.434
seabreeze_tmo,period_ns,9.434
seabreeze_tmo,power_mw,188.696
seabreeze_tmo,setup_slack_ns,0.098976
seabreeze_tmo,synth_cells,46494
seabreeze_tmo,timed_endpoints,61752
seabreeze_tmo,wire_length_um,2.89486e+06
seabreeze_tmo_revb,bench_mpixel_per_s,148.65
seabreeze_tmo_revb,cell_area_um2,691292
seabreeze_tmo_revb,core_area_um2,2.31915e+06
seabreeze_tmo_revb,die_area_um2,4.19822e+06
seabreeze_tmo_revb,excepted_endpoints,1610
seabreeze_tmo_revb,exceptions,16
seabreeze_tmo_revb,hold_slack_ns,0.094255
seabreeze_tmo_revb,max_delays_ns,9.434
seabreeze_tmo_revb,period_ns,9.434
seabreeze_tmo_revb,power_mw,190.337
seabreeze_tmo_revb,setup_slack_ns,0.288103
seabreeze_tmo_revb,synth_cells,46494
seabreeze_tmo_revb,timed_endpoints,61751
seabreeze_tmo_revb,wire_length_um,2.86574e+06
