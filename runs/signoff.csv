name,figure,value
demod,bench_sample_rate_pct,100
demod,cell_area_um2,701035
demod,core_area_um2,2.2131e+06
demod,die_area_um2,2.27995e+06
demod,excepted_endpoints,15752
demod,exceptions,15
demod,hold_slack_ns,0.140102
demod,max_delays_ns,57.518
demod,multicycles,5
demod,period_ns,7.518
demod,power_mw,85.6119
demod,setup_slack_ns,0.138467
demod,synth_cells,39669
demod,timed_endpoints,34086
demod,wire_length_um,1.95257e+06
demod_150,bench_sample_rate_pct,100
demod_150,cell_area_um2,711437
demod_150,core_area_um2,2.2131e+06
demod_150,die_area_um2,2.27995e+06
demod_150,excepted_endpoints,15778
demod_150,exceptions,15
demod_150,hold_slack_ns,0.122646
demod_150,max_delays_ns,56.667
demod_150,multicycles,5
demod_150,period_ns,6.667
demod_150,power_mw,95.8168
demod_150,setup_slack_ns,0.153362
demod_150,synth_cells,39669
demod_150,timed_endpoints,34099
demod_150,wire_length_um,1.97513e+06
