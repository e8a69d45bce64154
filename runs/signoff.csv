name,figure,value
qdec,bench_round_cycles,1240
qdec,cell_area_um2,12324.4
qdec,core_area_um2,40483
qdec,die_area_um2,42240.1
qdec,excepted_endpoints,17358
qdec,exceptions,14
qdec,hold_slack_ns,-0.000186
qdec,max_delays_ns,1.176
qdec,period_ns,1.176
qdec,power_mw,62.8067
qdec,setup_slack_ns,0.007227
qdec,synth_cells,70033
qdec,timed_endpoints,53540
qdec,wire_length_um,670369
