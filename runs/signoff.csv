name,figure,value
poteau_memc,bench_block_cycles,45
poteau_memc,bench_cycles,79927
poteau_memc,cell_area_um2,14154.8
poteau_memc,core_area_um2,45307.6
poteau_memc,die_area_um2,47192.5
poteau_memc,excepted_endpoints,456
poteau_memc,exceptions,18
poteau_memc,hold_slack_ns,0.000398
poteau_memc,max_delays_ns,15.9412
poteau_memc,period_ns,0.941176
poteau_memc,power_mw,90.1693
poteau_memc,setup_slack_ns,0.003026
poteau_memc,synth_cells,88545
poteau_memc,timed_endpoints,49021
poteau_memc,wire_length_um,1.08709e+06
