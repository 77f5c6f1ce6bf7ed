name,figure,value
vet_engine,bench_accepted_per_kcycle,996
vet_engine,bench_hit_to_channel_cycles,8
vet_engine,bench_repeat_accepted_per_kcycle,998
vet_engine,cell_area_um2,20264
vet_engine,core_area_um2,40888.2
vet_engine,die_area_um2,41770
vet_engine,excepted_endpoints,472
vet_engine,exceptions,10
vet_engine,hold_slack_ns,0.004143
vet_engine,max_delays_ns,0.851
vet_engine,period_ns,0.851
vet_engine,power_mw,154.215
vet_engine,setup_slack_ns,0.047231
vet_engine,synth_cells,117783
vet_engine,timed_endpoints,115490
vet_engine,wire_length_um,1.12467e+06
