name,figure,value
poteau_memc,bench_block_cycles,45
poteau_memc,bench_cycles,80039
poteau_memc,cell_area_um2,14777.9
poteau_memc,core_area_um2,47509.8
poteau_memc,die_area_um2,49439.5
poteau_memc,excepted_endpoints,456
poteau_memc,exceptions,18
poteau_memc,hold_slack_ns,0.003197
poteau_memc,max_delays_ns,15.9412
poteau_memc,period_ns,0.941176
poteau_memc,power_mw,93.6884
poteau_memc,setup_slack_ns,0.071783
poteau_memc,synth_cells,92537
poteau_memc,timed_endpoints,59607
poteau_memc,wire_length_um,1.0326e+06
poteau_memc_eco1,bench_block_cycles,45
poteau_memc_eco1,bench_cycles,79927
poteau_memc_eco1,cell_area_um2,14148.7
poteau_memc_eco1,core_area_um2,45307.6
poteau_memc_eco1,die_area_um2,47192.5
poteau_memc_eco1,excepted_endpoints,456
poteau_memc_eco1,exceptions,18
poteau_memc_eco1,hold_slack_ns,0.002755
poteau_memc_eco1,max_delays_ns,15.9412
poteau_memc_eco1,period_ns,0.941176
poteau_memc_eco1,power_mw,90.1807
poteau_memc_eco1,setup_slack_ns,0.003077
poteau_memc_eco1,synth_cells,88490
poteau_memc_eco1,timed_endpoints,49021
poteau_memc_eco1,wire_length_um,1.08722e+06
poteau_memc_fast,bench_block_cycles,45
poteau_memc_fast,bench_cycles,80110
poteau_memc_fast,cell_area_um2,14777.9
poteau_memc_fast,core_area_um2,47509.8
poteau_memc_fast,die_area_um2,49439.5
poteau_memc_fast,excepted_endpoints,456
poteau_memc_fast,exceptions,18
poteau_memc_fast,hold_slack_ns,0.003197
poteau_memc_fast,max_delays_ns,15.8333
poteau_memc_fast,period_ns,0.833333
poteau_memc_fast,power_mw,105.608
poteau_memc_fast,setup_slack_ns,0.000563
poteau_memc_fast,synth_cells,92537
poteau_memc_fast,timed_endpoints,59607
poteau_memc_fast,wire_length_um,1.0326e+06
