name,figure,value
foyer_t2-cinema,bench_ingest_cycles_per_cb,94.67
foyer_t2-cinema,bench_pack_cbls,14400
foyer_t2-cinema,bench_pack_cycles,28943
foyer_t2-cinema,cell_area_um2,675583
foyer_t2-cinema,core_area_um2,3.15706e+06
foyer_t2-cinema,cycles_per_cbl,2.00993
foyer_t2-cinema,die_area_um2,3.23422e+06
foyer_t2-cinema,excepted_endpoints,4152
foyer_t2-cinema,exceptions,16
foyer_t2-cinema,hold_slack_ns,0.052914
foyer_t2-cinema,max_delays_ns,102
foyer_t2-cinema,period_ns,12
foyer_t2-cinema,power_mw,93.5094
foyer_t2-cinema,setup_slack_ns,0.125358
foyer_t2-cinema,synth_cells,50224
foyer_t2-cinema,timed_endpoints,60297
foyer_t2-cinema,wire_length_um,3.10072e+06
