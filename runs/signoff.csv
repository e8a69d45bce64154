name,figure,value
qdec,bench_round_cycles,1240
qdec,cell_area_um2,12324.8
qdec,core_area_um2,40483
qdec,die_area_um2,42240.1
qdec,excepted_endpoints,17358
qdec,exceptions,14
qdec,hold_slack_ns,0.007759
qdec,max_delays_ns,1.176
qdec,period_ns,1.176
qdec,power_mw,62.8037
qdec,setup_slack_ns,0.020719
qdec,synth_cells,70033
qdec,timed_endpoints,53540
qdec,wire_length_um,670309
