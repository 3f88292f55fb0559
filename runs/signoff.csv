name,figure,value
menorca_pbe,bench_cycles_per_tile,454.8
menorca_pbe,bench_drain_wait_cycles,550
menorca_pbe,bench_pixels_per_clock,7.88
menorca_pbe,cell_area_um2,5382.5
menorca_pbe,core_area_um2,135203
menorca_pbe,die_area_um2,136942
menorca_pbe,excepted_endpoints,8
menorca_pbe,exceptions,6
menorca_pbe,hold_slack_ns,0.003082
menorca_pbe,max_delays_ns,1.176
menorca_pbe,period_ns,1.176
menorca_pbe,power_mw,193.993
menorca_pbe,setup_slack_ns,0.058155
menorca_pbe,synth_cells,20905
menorca_pbe,timed_endpoints,43162
menorca_pbe,wire_length_um,1.07196e+06
menorca_pbe_b,bench_cycles_per_tile,375.8
menorca_pbe_b,bench_drain_slots_seen,32
menorca_pbe_b,bench_drain_turn_slots_b,160
menorca_pbe_b,bench_drain_turn_slots_base,199
menorca_pbe_b,bench_drain_turn_wait_cycles,386
menorca_pbe_b,bench_drain_wait_cycles,376
menorca_pbe_b,bench_pixels_per_clock,7.88
menorca_pbe_b,cell_area_um2,5382.5
menorca_pbe_b,core_area_um2,135203
menorca_pbe_b,die_area_um2,136942
menorca_pbe_b,excepted_endpoints,8
menorca_pbe_b,exceptions,6
menorca_pbe_b,hold_slack_ns,0.003082
menorca_pbe_b,max_delays_ns,1.176
menorca_pbe_b,period_ns,1.176
menorca_pbe_b,power_mw,198.821
menorca_pbe_b,setup_slack_ns,0.056541
menorca_pbe_b,synth_cells,20824
menorca_pbe_b,timed_endpoints,43166
menorca_pbe_b,wire_length_um,1.07258e+06
pbe_part,bench_cycles_per_tile,454.8
pbe_part,bench_drain_wait_cycles,550
pbe_part,bench_pixels_per_clock,7.88
pbe_part,cell_area_um2,8416.82
pbe_part,core_area_um2,19953.2
pbe_part,die_area_um2,20580.8
pbe_part,excepted_endpoints,0
pbe_part,exceptions,2
pbe_part,hold_slack_ns,0.001565
pbe_part,period_ns,1.176
pbe_part,power_mw,39.9735
pbe_part,setup_slack_ns,0.066093
pbe_part,synth_cells,38018
pbe_part,timed_endpoints,56676
pbe_part,wire_length_um,374112
pbe_part_b,bench_cycles_per_tile,375.8
pbe_part_b,bench_drain_slots_seen,32
pbe_part_b,bench_drain_turn_slots_b,160
pbe_part_b,bench_drain_turn_slots_base,199
pbe_part_b,bench_drain_turn_wait_cycles,386
pbe_part_b,bench_drain_wait_cycles,376
pbe_part_b,bench_pixels_per_clock,7.88
pbe_part_b,cell_area_um2,8416.82
pbe_part_b,core_area_um2,19953.2
pbe_part_b,die_area_um2,20580.8
pbe_part_b,excepted_endpoints,0
pbe_part_b,exceptions,2
pbe_part_b,hold_slack_ns,0.001561
pbe_part_b,period_ns,1.176
pbe_part_b,power_mw,40.7721
pbe_part_b,setup_slack_ns,0.066093
pbe_part_b,synth_cells,38062
pbe_part_b,timed_endpoints,56682
pbe_part_b,wire_length_um,374198
