name,figure,value
hakodate_sic,bench_block_cycles,4998
hakodate_sic,bench_cycles,112985
hakodate_sic,bench_latency_cycles,11951
hakodate_sic,bench_latency_half_cycles,18079
hakodate_sic,bench_resolve_blocks,2
hakodate_sic,cell_area_um2,9164.52
hakodate_sic,core_area_um2,28612.5
hakodate_sic,die_area_um2,29393.4
hakodate_sic,die_aspect,2
hakodate_sic,excepted_endpoints,1492
hakodate_sic,exceptions,24
hakodate_sic,hold_slack_ns,0.010998
hakodate_sic,max_delays_ns,1
hakodate_sic,period_ns,1
hakodate_sic,power_mw,59.9559
hakodate_sic,setup_slack_ns,0.055357
hakodate_sic,synth_cells,56840
hakodate_sic,timed_endpoints,42868
hakodate_sic,wire_length_um,398384
hakodate_sic_compact,bench_block_cycles,4998
hakodate_sic_compact,bench_cycles,112985
hakodate_sic_compact,bench_latency_cycles,11951
hakodate_sic_compact,bench_latency_half_cycles,18079
hakodate_sic_compact,bench_resolve_blocks,2
hakodate_sic_compact,cell_area_um2,9129.81
hakodate_sic_compact,core_area_um2,23678.6
hakodate_sic_compact,die_area_um2,24389.6
hakodate_sic_compact,die_aspect,2
hakodate_sic_compact,excepted_endpoints,1594
hakodate_sic_compact,exceptions,24
hakodate_sic_compact,hold_slack_ns,0.012349
hakodate_sic_compact,max_delays_ns,1
hakodate_sic_compact,period_ns,1
hakodate_sic_compact,power_mw,59.6581
hakodate_sic_compact,setup_slack_ns,0.025781
hakodate_sic_compact,synth_cells,56447
hakodate_sic_compact,timed_endpoints,42702
hakodate_sic_compact,wire_length_um,364623
hakodate_sic_eco,bench_block_cycles,4998
hakodate_sic_eco,bench_cycles,112985
hakodate_sic_eco,bench_latency_cycles,11951
hakodate_sic_eco,bench_latency_half_cycles,18079
hakodate_sic_eco,bench_resolve_blocks,2
hakodate_sic_eco,cell_area_um2,9157.71
hakodate_sic_eco,core_area_um2,28612.5
hakodate_sic_eco,die_area_um2,29393.4
hakodate_sic_eco,die_aspect,2
hakodate_sic_eco,excepted_endpoints,1590
hakodate_sic_eco,exceptions,24
hakodate_sic_eco,hold_slack_ns,0.013027
hakodate_sic_eco,max_delays_ns,1
hakodate_sic_eco,period_ns,1
hakodate_sic_eco,power_mw,59.9666
hakodate_sic_eco,setup_slack_ns,0.055965
hakodate_sic_eco,synth_cells,56447
hakodate_sic_eco,timed_endpoints,42702
hakodate_sic_eco,wire_length_um,398338
