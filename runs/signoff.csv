name,figure,value
sph_part,bench_cycles,69320
sph_part,bench_pair_rate_pct,99.55
sph_part,cell_area_um2,12201.4
sph_part,core_area_um2,35104
sph_part,die_area_um2,35104
sph_part,excepted_endpoints,0
sph_part,exceptions,2
sph_part,hold_slack_ns,0.009291
sph_part,period_ns,1.25
sph_part,power_mw,38.1834
sph_part,setup_slack_ns,0.052621
sph_part,synth_cells,58720
sph_part,timed_endpoints,78522
sph_part,wire_length_um,516267
sph_top,bench_cycles,69320
sph_top,bench_pair_rate_pct,99.55
sph_top,cell_area_um2,5430.09
sph_top,core_area_um2,167665
sph_top,die_area_um2,168750
sph_top,excepted_endpoints,0
sph_top,exceptions,1
sph_top,hold_slack_ns,0.00971
sph_top,period_ns,1.25
sph_top,power_mw,158.336
sph_top,setup_slack_ns,0.066246
sph_top,synth_cells,30043
sph_top,timed_endpoints,27982
sph_top,wire_length_um,395865
