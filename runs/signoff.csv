name,figure,value
sph_part,bench_cycles,69320
sph_part,bench_pair_rate_pct,99.55
sph_part,cell_area_um2,12347.3
sph_part,core_area_um2,35104
sph_part,die_area_um2,35104
sph_part,excepted_endpoints,0
sph_part,exceptions,2
sph_part,hold_slack_ns,0.008869
sph_part,period_ns,1.25
sph_part,power_mw,38.6215
sph_part,setup_slack_ns,0.165304
sph_part,synth_cells,58716
sph_part,timed_endpoints,78638
sph_part,wire_length_um,509496
sph_part_900,bench_cycles,69320
sph_part_900,bench_pair_rate_pct,99.55
sph_part_900,cell_area_um2,12347.3
sph_part_900,core_area_um2,35104
sph_part_900,die_area_um2,35104
sph_part_900,excepted_endpoints,0
sph_part_900,exceptions,2
sph_part_900,hold_slack_ns,0.008869
sph_part_900,period_ns,1.111
sph_part_900,power_mw,43.3222
sph_part_900,setup_slack_ns,0.026304
sph_part_900,synth_cells,58716
sph_part_900,timed_endpoints,78638
sph_part_900,wire_length_um,509496
sph_part_eco2,bench_cycles,69320
sph_part_eco2,bench_pair_rate_pct,99.55
sph_part_eco2,cell_area_um2,12347.3
sph_part_eco2,core_area_um2,35104
sph_part_eco2,die_area_um2,35104
sph_part_eco2,excepted_endpoints,0
sph_part_eco2,exceptions,2
sph_part_eco2,hold_slack_ns,0.008869
sph_part_eco2,period_ns,1.25
sph_part_eco2,power_mw,38.623
sph_part_eco2,setup_slack_ns,0.165304
sph_part_eco2,synth_cells,59843
sph_part_eco2,timed_endpoints,78638
sph_part_eco2,wire_length_um,513935
sph_part_eco2_900,bench_cycles,69320
sph_part_eco2_900,bench_pair_rate_pct,99.55
sph_part_eco2_900,cell_area_um2,12347.3
sph_part_eco2_900,core_area_um2,35104
sph_part_eco2_900,die_area_um2,35104
sph_part_eco2_900,excepted_endpoints,0
sph_part_eco2_900,exceptions,2
sph_part_eco2_900,hold_slack_ns,0.008869
sph_part_eco2_900,period_ns,1.111
sph_part_eco2_900,power_mw,43.3239
sph_part_eco2_900,setup_slack_ns,0.026304
sph_part_eco2_900,synth_cells,59843
sph_part_eco2_900,timed_endpoints,78638
sph_part_eco2_900,wire_length_um,513935
sph_part_eco3,bench_cycles,69320
sph_part_eco3,bench_pair_rate_pct,99.55
sph_part_eco3,cell_area_um2,12347.3
sph_part_eco3,core_area_um2,35104
sph_part_eco3,die_area_um2,35104
sph_part_eco3,excepted_endpoints,0
sph_part_eco3,exceptions,2
sph_part_eco3,hold_slack_ns,0.008869
sph_part_eco3,period_ns,1.25
sph_part_eco3,power_mw,38.6379
sph_part_eco3,setup_slack_ns,0.162793
sph_part_eco3,synth_cells,59540
sph_part_eco3,timed_endpoints,78638
sph_part_eco3,wire_length_um,519610
sph_part_eco3_900,bench_cycles,69320
sph_part_eco3_900,bench_pair_rate_pct,99.55
sph_part_eco3_900,cell_area_um2,12347.3
sph_part_eco3_900,core_area_um2,35104
sph_part_eco3_900,die_area_um2,35104
sph_part_eco3_900,excepted_endpoints,0
sph_part_eco3_900,exceptions,2
sph_part_eco3_900,hold_slack_ns,0.008869
sph_part_eco3_900,period_ns,1.111
sph_part_eco3_900,power_mw,43.3406
sph_part_eco3_900,setup_slack_ns,0.023793
sph_part_eco3_900,synth_cells,59540
sph_part_eco3_900,timed_endpoints,78638
sph_part_eco3_900,wire_length_um,519610
sph_top,bench_cycles,69320
sph_top,bench_pair_rate_pct,99.55
sph_top,cell_area_um2,5517.63
sph_top,core_area_um2,167665
sph_top,die_area_um2,168750
sph_top,excepted_endpoints,0
sph_top,exceptions,1
sph_top,hold_slack_ns,0.00937
sph_top,period_ns,1.25
sph_top,power_mw,160.287
sph_top,setup_slack_ns,0.177649
sph_top,synth_cells,30625
sph_top,timed_endpoints,28068
sph_top,wire_length_um,400933
sph_top_900,bench_cycles,69320
sph_top_900,bench_pair_rate_pct,99.55
sph_top_900,cell_area_um2,5517.63
sph_top_900,core_area_um2,167665
sph_top_900,die_area_um2,168750
sph_top_900,excepted_endpoints,0
sph_top_900,exceptions,1
sph_top_900,hold_slack_ns,0.00937
sph_top_900,period_ns,1.111
sph_top_900,power_mw,179.797
sph_top_900,setup_slack_ns,0.038649
sph_top_900,synth_cells,30625
sph_top_900,timed_endpoints,28068
sph_top_900,wire_length_um,400933
sph_top_eco1,bench_cycles,69320
sph_top_eco1,bench_pair_rate_pct,99.55
sph_top_eco1,cell_area_um2,5517.63
sph_top_eco1,core_area_um2,167665
sph_top_eco1,die_area_um2,168750
sph_top_eco1,excepted_endpoints,0
sph_top_eco1,exceptions,1
sph_top_eco1,hold_slack_ns,0.009314
sph_top_eco1,period_ns,1.25
sph_top_eco1,power_mw,160.287
sph_top_eco1,setup_slack_ns,0.177653
sph_top_eco1,synth_cells,31111
sph_top_eco1,timed_endpoints,28068
sph_top_eco1,wire_length_um,401003
sph_top_eco1_900,bench_cycles,69320
sph_top_eco1_900,bench_pair_rate_pct,99.55
sph_top_eco1_900,cell_area_um2,5517.63
sph_top_eco1_900,core_area_um2,167665
sph_top_eco1_900,die_area_um2,168750
sph_top_eco1_900,excepted_endpoints,0
sph_top_eco1_900,exceptions,1
sph_top_eco1_900,hold_slack_ns,0.009314
sph_top_eco1_900,period_ns,1.111
sph_top_eco1_900,power_mw,179.797
sph_top_eco1_900,setup_slack_ns,0.038653
sph_top_eco1_900,synth_cells,31111
sph_top_eco1_900,timed_endpoints,28068
sph_top_eco1_900,wire_length_um,401003
sph_top_eco2,bench_cycles,69320
sph_top_eco2,bench_pair_rate_pct,99.55
sph_top_eco2,cell_area_um2,5517.63
sph_top_eco2,core_area_um2,167665
sph_top_eco2,die_area_um2,168750
sph_top_eco2,excepted_endpoints,0
sph_top_eco2,exceptions,1
sph_top_eco2,hold_slack_ns,0.009314
sph_top_eco2,period_ns,1.25
sph_top_eco2,power_mw,160.294
sph_top_eco2,setup_slack_ns,0.177653
sph_top_eco2,synth_cells,31111
sph_top_eco2,timed_endpoints,28068
sph_top_eco2,wire_length_um,401003
sph_top_eco2_900,bench_cycles,69320
sph_top_eco2_900,bench_pair_rate_pct,99.55
sph_top_eco2_900,cell_area_um2,5517.63
sph_top_eco2_900,core_area_um2,167665
sph_top_eco2_900,die_area_um2,168750
sph_top_eco2_900,excepted_endpoints,0
sph_top_eco2_900,exceptions,1
sph_top_eco2_900,hold_slack_ns,0.009314
sph_top_eco2_900,period_ns,1.111
sph_top_eco2_900,power_mw,179.804
sph_top_eco2_900,setup_slack_ns,0.038653
sph_top_eco2_900,synth_cells,31111
sph_top_eco2_900,timed_endpoints,28068
sph_top_eco2_900,wire_length_um,401003
sph_top_eco3,bench_cycles,69320
sph_top_eco3,bench_pair_rate_pct,99.55
sph_top_eco3,cell_area_um2,5517.63
sph_top_eco3,core_area_um2,167665
sph_top_eco3,die_area_um2,168750
sph_top_eco3,excepted_endpoints,0
sph_top_eco3,exceptions,1
sph_top_eco3,hold_slack_ns,0.009314
sph_top_eco3,period_ns,1.25
sph_top_eco3,power_mw,160.353
sph_top_eco3,setup_slack_ns,0.177653
sph_top_eco3,synth_cells,30418
sph_top_eco3,timed_endpoints,28068
sph_top_eco3,wire_length_um,401003
sph_top_eco3_900,bench_cycles,69320
sph_top_eco3_900,bench_pair_rate_pct,99.55
sph_top_eco3_900,cell_area_um2,5517.63
sph_top_eco3_900,core_area_um2,167665
sph_top_eco3_900,die_area_um2,168750
sph_top_eco3_900,excepted_endpoints,0
sph_top_eco3_900,exceptions,1
sph_top_eco3_900,hold_slack_ns,0.009314
sph_top_eco3_900,period_ns,1.111
sph_top_eco3_900,power_mw,179.871
sph_top_eco3_900,setup_slack_ns,0.038653
sph_top_eco3_900,synth_cells,30418
sph_top_eco3_900,timed_endpoints,28068
sph_top_eco3_900,wire_length_um,401003
