name,figure,value
menorca_pbe,bench_cycles_per_tile,454.8
menorca_pbe,bench_drain_wait_cycles,550
menorca_pbe,bench_pixels_per_clock,7.88
menorca_pbe,cell_area_um2,5761.7
menorca_pbe,core_area_um2,135203
menorca_pbe,die_area_um2,136942
menorca_pbe,excepted_endpoints,8
menorca_pbe,exceptions,6
menorca_pbe,hold_slack_ns,0.006545
menorca_pbe,max_delays_ns,1.176
menorca_pbe,period_ns,1.176
menorca_pbe,power_mw,193.873
menorca_pbe,setup_slack_ns,0.0557
menorca_pbe,synth_cells,20914
menorca_pbe,timed_endpoints,43110
menorca_pbe,wire_length_um,1.09238e+06
pbe_part,bench_cycles_per_tile,454.8
pbe_part,bench_drain_wait_cycles,550
pbe_part,bench_pixels_per_clock,7.88
pbe_part,cell_area_um2,8690.29
pbe_part,core_area_um2,19953.2
pbe_part,die_area_um2,20580.8
pbe_part,excepted_endpoints,0
pbe_part,exceptions,2
pbe_part,hold_slack_ns,0.011965
pbe_part,period_ns,1.176
pbe_part,power_mw,39.9326
pbe_part,setup_slack_ns,0.024983
pbe_part,synth_cells,38018
pbe_part,timed_endpoints,56676
pbe_part,wire_length_um,383966
