name,figure,value
demod,bench_sample_rate_pct,100
demod,cell_area_um2,664774
demod,core_area_um2,2.2131e+06
demod,die_area_um2,2.27995e+06
demod,excepted_endpoints,14556
demod,exceptions,15
demod,hold_slack_ns,0.127629
demod,max_delays_ns,57.518
demod,multicycles,5
demod,period_ns,7.518
demod,power_mw,80.8459
demod,setup_slack_ns,0.35104
demod,synth_cells,37936
demod,timed_endpoints,31400
demod,wire_length_um,1.82306e+06
