name,figure,value
sph_part,bench_cycles,69320
sph_part,bench_pair_rate_pct,99.55
sph_part,cell_area_um2,12337.4
sph_part,core_area_um2,35104
sph_part,die_area_um2,35104
sph_part,excepted_endpoints,0
sph_part,exceptions,2
sph_part,hold_slack_ns,0.008479
sph_part,period_ns,1.25
sph_part,power_mw,38.4743
sph_part,setup_slack_ns,0.164885
sph_part,synth_cells,58716
sph_part,timed_endpoints,78522
sph_part,wire_length_um,522691
sph_part_900,bench_cycles,69320
sph_part_900,bench_pair_rate_pct,99.55
sph_part_900,cell_area_um2,12337.4
sph_part_900,core_area_um2,35104
sph_part_900,die_area_um2,35104
sph_part_900,excepted_endpoints,0
sph_part_900,exceptions,2
sph_part_900,hold_slack_ns,0.008479
sph_part_900,period_ns,1.111
sph_part_900,power_mw,43.1624
sph_part_900,setup_slack_ns,0.025885
sph_part_900,synth_cells,58716
sph_part_900,timed_endpoints,78522
sph_part_900,wire_length_um,522691
sph_top,bench_cycles,69320
sph_top,bench_pair_rate_pct,99.55
sph_top,cell_area_um2,5543.9
sph_top,core_area_um2,167665
sph_top,die_area_um2,168750
sph_top,excepted_endpoints,0
sph_top,exceptions,1
sph_top,hold_slack_ns,0.009244
sph_top,period_ns,1.25
sph_top,power_mw,159.675
sph_top,setup_slack_ns,0.185452
sph_top,synth_cells,31143
sph_top,timed_endpoints,27982
sph_top,wire_length_um,394957
sph_top_900,bench_cycles,69320
sph_top_900,bench_pair_rate_pct,99.55
sph_top_900,cell_area_um2,5543.9
sph_top_900,core_area_um2,167665
sph_top_900,die_area_um2,168750
sph_top_900,excepted_endpoints,0
sph_top_900,exceptions,1
sph_top_900,hold_slack_ns,0.009244
sph_top_900,period_ns,1.111
sph_top_900,power_mw,179.133
sph_top_900,setup_slack_ns,0.046452
sph_top_900,synth_cells,31143
sph_top_900,timed_endpoints,27982
sph_top_900,wire_length_um,394957
