name,figure,value
sph_part,bench_cycles,69320
sph_part,bench_pair_rate_pct,99.55
sph_part,cell_area_um2,12631.8
sph_part,core_area_um2,35104
sph_part,die_area_um2,35104
sph_part,excepted_endpoints,0
sph_part,exceptions,2
sph_part,hold_slack_ns,0.002518
sph_part,period_ns,1.25
sph_part,power_mw,38.1849
sph_part,setup_slack_ns,0.030277
sph_part,synth_cells,58720
sph_part,timed_endpoints,78522
sph_part,wire_length_um,513861
sph_top,bench_cycles,69320
sph_top,bench_pair_rate_pct,99.55
sph_top,cell_area_um2,5599.48
sph_top,core_area_um2,167665
sph_top,die_area_um2,168750
sph_top,excepted_endpoints,0
sph_top,exceptions,1
sph_top,hold_slack_ns,0.007989
sph_top,period_ns,1.25
sph_top,power_mw,158.395
sph_top,setup_slack_ns,0.089202
sph_top,synth_cells,29849
sph_top,timed_endpoints,27982
sph_top,wire_length_um,397936
