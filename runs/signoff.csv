name,figure,value
auriga_cep,bench_egress_cycles_per_100_beats,100
auriga_cep,bench_granule_cycles,14
auriga_cep,bench_round_units,1
auriga_cep,bench_status_unit_cycles_1,14
auriga_cep,bench_status_unit_cycles_3,14
auriga_cep,bench_status_unit_cycles_4,14
auriga_cep,cell_area_um2,7903.18
auriga_cep,core_area_um2,28920.5
auriga_cep,die_area_um2,32000.7
auriga_cep,excepted_endpoints,120
auriga_cep,exceptions,15
auriga_cep,hold_slack_ns,0.012574
auriga_cep,max_delays_ns,0.909
auriga_cep,period_ns,0.909
auriga_cep,power_mw,80.8356
auriga_cep,setup_slack_ns,0.015107
auriga_cep,synth_cells,53173
auriga_cep,timed_endpoints,65071
auriga_cep,unit_cycles_per_granule,14
auriga_cep,wire_length_um,478235
