name,figure,value
vet_engine,bench_accepted_per_kcycle,996
vet_engine,bench_hit_to_channel_cycles,8
vet_engine,bench_repeat_accepted_per_kcycle,998
vet_engine,cell_area_um2,20466.3
vet_engine,core_area_um2,40888.2
vet_engine,die_area_um2,41770
vet_engine,excepted_endpoints,472
vet_engine,exceptions,10
vet_engine,hold_slack_ns,0.003179
vet_engine,max_delays_ns,0.851
vet_engine,period_ns,0.851
vet_engine,power_mw,154.877
vet_engine,setup_slack_ns,0.02271
vet_engine,synth_cells,120028
vet_engine,timed_endpoints,115506
vet_engine,wire_length_um,1.13113e+06
vet_engine_1300,bench_accepted_per_kcycle,996
vet_engine_1300,bench_hit_to_channel_cycles,8
vet_engine_1300,bench_repeat_accepted_per_kcycle,998
vet_engine_1300,cell_area_um2,20216.2
vet_engine_1300,core_area_um2,40888.2
vet_engine_1300,die_area_um2,41770
vet_engine_1300,excepted_endpoints,472
vet_engine_1300,exceptions,10
vet_engine_1300,hold_slack_ns,0.001006
vet_engine_1300,max_delays_ns,0.769
vet_engine_1300,period_ns,0.769
vet_engine_1300,power_mw,167.749
vet_engine_1300,setup_slack_ns,0.020429
vet_engine_1300,synth_cells,118247
vet_engine_1300,timed_endpoints,115506
vet_engine_1300,wire_length_um,1.17208e+06
