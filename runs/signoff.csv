name,figure,value
auriga_cep,bench_granule_cycles,14
auriga_cep,bench_round_units,1
auriga_cep,cell_area_um2,7300.64
auriga_cep,core_area_um2,28920.5
auriga_cep,die_area_um2,32000.7
auriga_cep,excepted_endpoints,120
auriga_cep,exceptions,15
auriga_cep,hold_slack_ns,0.012258
auriga_cep,max_delays_ns,0.909
auriga_cep,period_ns,0.909
auriga_cep,power_mw,79.7109
auriga_cep,setup_slack_ns,0.00738
auriga_cep,synth_cells,49488
auriga_cep,timed_endpoints,61382
auriga_cep,unit_cycles_per_granule,14
auriga_cep,wire_length_um,433072
