name,figure,value
seabreeze_tmo,bench_mpixel_per_s,148.65
seabreeze_tmo,cell_area_um2,680124
seabreeze_tmo,core_area_um2,2.38041e+06
seabreeze_tmo,die_area_um2,4.30752e+06
seabreeze_tmo,excepted_endpoints,1686
seabreeze_tmo,exceptions,18
seabreeze_tmo,hold_slack_ns,0.10455
seabreeze_tmo,max_delays_ns,9.434
seabreeze_tmo,multicycles,3
seabreeze_tmo,period_ns,9.434
seabreeze_tmo,power_mw,188.96
seabreeze_tmo,setup_slack_ns,-0.645852
seabreeze_tmo,synth_cells,46380
seabreeze_tmo,timed_endpoints,61656
seabreeze_tmo,wire_length_um,2.92849e+06
seabreeze_tmo_revb,bench_mpixel_per_s,148.65
seabreeze_tmo_revb,cell_area_um2,689125
seabreeze_tmo_revb,core_area_um2,2.31915e+06
seabreeze_tmo_revb,die_area_um2,4.19822e+06
seabreeze_tmo_revb,excepted_endpoints,1684
seabreeze_tmo_revb,exceptions,18
seabreeze_tmo_revb,hold_slack_ns,0.092557
seabreeze_tmo_revb,max_delays_ns,9.434
seabreeze_tmo_revb,multicycles,3
seabreeze_tmo_revb,period_ns,9.434
seabreeze_tmo_revb,power_mw,190.651
seabreeze_tmo_revb,setup_slack_ns,-6.54737
seabreeze_tmo_revb,synth_cells,46380
seabreeze_tmo_revb,timed_endpoints,61655
seabreeze_tmo_revb,wire_length_um,2.91473e+06
