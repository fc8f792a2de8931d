name,figure,value
lohja_demod,bench_last_byte_cycles,2339
lohja_demod,bench_symbol_cycles,1079.55
lohja_demod,cell_area_um2,916878
lohja_demod,core_area_um2,6.89173e+06
lohja_demod,die_area_um2,6.95089e+06
lohja_demod,excepted_endpoints,343
lohja_demod,exceptions,15
lohja_demod,hold_slack_ns,0.020401
lohja_demod,max_delays_ns,19.333
lohja_demod,period_ns,13.333
lohja_demod,power_mw,160.528
lohja_demod,setup_slack_ns,0.10615
lohja_demod,synth_cells,89713
lohja_demod,timed_endpoints,45466
lohja_demod,wire_length_um,5.33705e+06
lohja_demod_eco1,bench_last_byte_cycles,2339
lohja_demod_eco1,bench_symbol_cycles,1079.55
lohja_demod_eco1,cell_area_um2,916866
lohja_demod_eco1,core_area_um2,6.89173e+06
lohja_demod_eco1,die_area_um2,6.95089e+06
lohja_demod_eco1,excepted_endpoints,333
lohja_demod_eco1,exceptions,15
lohja_demod_eco1,hold_slack_ns,0.02082
lohja_demod_eco1,max_delays_ns,19.333
lohja_demod_eco1,period_ns,13.333
lohja_demod_eco1,power_mw,191.794
lohja_demod_eco1,setup_slack_ns,0.082725
lohja_demod_eco1,synth_cells,90561
lohja_demod_eco1,timed_endpoints,44989
lohja_demod_eco1,wire_length_um,5.27663e+06
