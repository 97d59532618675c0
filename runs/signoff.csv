name,figure,value
eisack,bench_capture_all_ns,1.24409e+06
eisack,bench_cycles,94694
eisack,bench_rx_cycles_per_word,3
eisack,bench_tx_cycles_per_word,3
eisack,cell_area_um2,1.16409e+06
eisack,core_area_um2,3.10024e+06
eisack,die_area_um2,6.19077e+06
eisack,excepted_endpoints,872
eisack,exceptions,16
eisack,hold_slack_ns,0.116495
eisack,max_delays_ns,8.5734
eisack,multicycles,4
eisack,period_ns,8.5734
eisack,power_mw,60.093
eisack,setup_slack_ns,0.802296
eisack,synth_cells,53894
eisack,timed_endpoints,65397
eisack,wire_length_um,3.31132e+06
eisack_eco1,bench_capture_all_ns,1.24409e+06
eisack_eco1,bench_cycles,94694
eisack_eco1,bench_rx_cycles_per_word,3
eisack_eco1,bench_tx_cycles_per_word,3
eisack_eco1,cell_area_um2,1.16555e+06
eisack_eco1,core_area_um2,3.10024e+06
eisack_eco1,die_area_um2,6.19077e+06
eisack_eco1,excepted_endpoints,872
eisack_eco1,exceptions,16
eisack_eco1,hold_slack_ns,0.116544
eisack_eco1,max_delays_ns,8.5734
eisack_eco1,multicycles,4
eisack_eco1,period_ns,8.5734
eisack_eco1,power_mw,60.0955
eisack_eco1,setup_slack_ns,0.806926
eisack_eco1,synth_cells,53894
eisack_eco1,timed_endpoints,65397
eisack_eco1,wire_length_um,3.31117e+06
eisack_eco2,bench_capture_all_ns,1.24409e+06
eisack_eco2,bench_cycles,94694
eisack_eco2,bench_rx_cycles_per_word,3
eisack_eco2,bench_tx_cycles_per_word,3
eisack_eco2,cell_area_um2,1.16559e+06
eisack_eco2,core_area_um2,3.10024e+06
eisack_eco2,die_area_um2,6.19077e+06
eisack_eco2,excepted_endpoints,872
eisack_eco2,exceptions,18
eisack_eco2,hold_slack_ns,0.116354
eisack_eco2,max_delays_ns,8.5734
eisack_eco2,multicycles,4
eisack_eco2,period_ns,8.5734
eisack_eco2,power_mw,60.0958
eisack_eco2,setup_slack_ns,0.806926
eisack_eco2,synth_cells,53894
eisack_eco2,timed_endpoints,97722
eisack_eco2,wire_length_um,3.31121e+06
eisack_eco3,bench_capture_all_ns,1.24409e+06
eisack_eco3,bench_cycles,94694
eisack_eco3,bench_rx_cycles_per_word,3
eisack_eco3,bench_tx_cycles_per_word,3
eisack_eco3,cell_area_um2,1.16559e+06
eisack_eco3,core_area_um2,3.10024e+06
eisack_eco3,die_area_um2,6.19077e+06
eisack_eco3,excepted_endpoints,872
eisack_eco3,exceptions,18
eisack_eco3,hold_slack_ns,0.116354
eisack_eco3,max_delays_ns,8.5734
eisack_eco3,multicycles,4
eisack_eco3,period_ns,8.5734
eisack_eco3,power_mw,60.1112
eisack_eco3,setup_slack_ns,0.806926
eisack_eco3,synth_cells,53894
eisack_eco3,timed_endpoints,97722
eisack_eco3,wire_length_um,3.31121e+06
eisack_eco4,bench_capture_all_ns,1.24409e+06
eisack_eco4,bench_cycles,94694
eisack_eco4,bench_rx_cycles_per_word,3
eisack_eco4,bench_tx_cycles_per_word,3
eisack_eco4,cell_area_um2,1.17393e+06
eisack_eco4,core_area_um2,3.10024e+06
eisack_eco4,die_area_um2,6.19077e+06
eisack_eco4,excepted_endpoints,872
eisack_eco4,exceptions,18
eisack_eco4,hold_slack_ns,0.088678
eisack_eco4,max_delays_ns,8.5734
eisack_eco4,multicycles,4
eisack_eco4,period_ns,8.5734
eisack_eco4,power_mw,60.6622
eisack_eco4,setup_slack_ns,0.386565
eisack_eco4,synth_cells,53750
eisack_eco4,timed_endpoints,98298
eisack_eco4,wire_length_um,3.31411e+06
eisack_eco5,bench_capture_all_ns,1.24409e+06
eisack_eco5,bench_cycles,94694
eisack_eco5,bench_rx_cycles_per_word,3
eisack_eco5,bench_tx_cycles_per_word,3
eisack_eco5,cell_area_um2,1.17389e+06
eisack_eco5,core_area_um2,3.10024e+06
eisack_eco5,die_area_um2,6.19077e+06
eisack_eco5,excepted_endpoints,872
eisack_eco5,exceptions,18
eisack_eco5,hold_slack_ns,0.086554
eisack_eco5,max_delays_ns,8.5734
eisack_eco5,multicycles,4
eisack_eco5,period_ns,8.5734
eisack_eco5,power_mw,60.4012
eisack_eco5,setup_slack_ns,0.471697
eisack_eco5,synth_cells,53895
eisack_eco5,timed_endpoints,98406
eisack_eco5,wire_length_um,3.31939e+06
