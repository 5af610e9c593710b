name,figure,value
foyer_t2-cinema,bench_ingest_cycles_per_cb,94.67
foyer_t2-cinema,bench_pack_cbls,14400
foyer_t2-cinema,bench_pack_cycles,29006
foyer_t2-cinema,cell_area_um2,656825
foyer_t2-cinema,core_area_um2,3.15706e+06
foyer_t2-cinema,cycles_per_cbl,2.01431
foyer_t2-cinema,die_area_um2,3.23422e+06
foyer_t2-cinema,excepted_endpoints,4154
foyer_t2-cinema,exceptions,16
foyer_t2-cinema,hold_slack_ns,0.059639
foyer_t2-cinema,max_delays_ns,102
foyer_t2-cinema,period_ns,12
foyer_t2-cinema,power_mw,92.907
foyer_t2-cinema,setup_slack_ns,-0.348714
foyer_t2-cinema,synth_cells,48435
foyer_t2-cinema,timed_endpoints,58987
foyer_t2-cinema,wire_length_um,2.99363e+06
