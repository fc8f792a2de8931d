name,figure,value
lohja_demod,bench_last_byte_cycles,2339
lohja_demod,bench_symbol_cycles,1079.55
lohja_demod,cell_area_um2,914761
lohja_demod,core_area_um2,6.89173e+06
lohja_demod,die_area_um2,6.95089e+06
lohja_demod,excepted_endpoints,330
lohja_demod,exceptions,14
lohja_demod,hold_slack_ns,0.020821
lohja_demod,max_delays_ns,19.333
lohja_demod,period_ns,13.333
lohja_demod,power_mw,191.771
lohja_demod,setup_slack_ns,0.082725
lohja_demod,synth_cells,90211
lohja_demod,timed_endpoints,44977
lohja_demod,wire_length_um,5.26263e+06
