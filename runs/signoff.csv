name,figure,value
tex_bank,bench_hit_latency_clocks,10
tex_bank,bench_hit_quads_per_kclock,500
tex_bank,bench_mbist_clocks,1286
tex_bank,cell_area_um2,4536.03
tex_bank,core_area_um2,14988.7
tex_bank,die_area_um2,15072.9
tex_bank,excepted_endpoints,0
tex_bank,exceptions,5
tex_bank,hold_slack_ns,0.009693
tex_bank,period_ns,1
tex_bank,power_mw,37.418
tex_bank,setup_slack_ns,0.015908
tex_bank,synth_cells,25444
tex_bank,timed_endpoints,34086
tex_bank,wire_length_um,247568
tex_l1,bench_hit_latency_clocks,10
tex_l1,bench_hit_quads_per_kclock,500
tex_l1,bench_mbist_clocks,1286
tex_l1,cell_area_um2,3135.08
tex_l1,core_area_um2,83574.4
tex_l1,die_area_um2,83767.1
tex_l1,excepted_endpoints,990
tex_l1,exceptions,17
tex_l1,hold_slack_ns,0.002949
tex_l1,max_delays_ns,13
tex_l1,period_ns,1
tex_l1,power_mw,180.748
tex_l1,setup_slack_ns,0.005819
tex_l1,synth_cells,15079
tex_l1,timed_endpoints,26277
tex_l1,wire_length_um,496400
