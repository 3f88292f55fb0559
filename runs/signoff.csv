name,figure,value
menorca_pbe,bench_cycles_per_tile,454.8
menorca_pbe,bench_drain_wait_cycles,550
menorca_pbe,bench_pixels_per_clock,7.88
menorca_pbe,cell_area_um2,5368.84
menorca_pbe,core_area_um2,135151
menorca_pbe,die_area_um2,136890
menorca_pbe,excepted_endpoints,8
menorca_pbe,exceptions,6
menorca_pbe,hold_slack_ns,0.002676
menorca_pbe,max_delays_ns,1.111
menorca_pbe,period_ns,1.111
menorca_pbe,power_mw,201.592
menorca_pbe,setup_slack_ns,0.011155
menorca_pbe,synth_cells,20922
menorca_pbe,timed_endpoints,43162
menorca_pbe,wire_length_um,1.08767e+06
menorca_pbe_2x2,bench_cycles_per_tile,375.8
menorca_pbe_2x2,bench_drain_slots_seen,32
menorca_pbe_2x2,bench_drain_turn_slots_b,160
menorca_pbe_2x2,bench_drain_turn_slots_base,199
menorca_pbe_2x2,bench_drain_turn_wait_cycles,386
menorca_pbe_2x2,bench_drain_wait_cycles,376
menorca_pbe_2x2,bench_pixels_per_clock,7.88
menorca_pbe_2x2,cell_area_um2,5602.86
menorca_pbe_2x2,core_area_um2,127247
menorca_pbe_2x2,die_area_um2,128810
menorca_pbe_2x2,excepted_endpoints,8
menorca_pbe_2x2,exceptions,6
menorca_pbe_2x2,hold_slack_ns,0.010675
menorca_pbe_2x2,max_delays_ns,1.111
menorca_pbe_2x2,period_ns,1.111
menorca_pbe_2x2,power_mw,206.559
menorca_pbe_2x2,setup_slack_ns,0.064216
menorca_pbe_2x2,synth_cells,20782
menorca_pbe_2x2,timed_endpoints,43174
menorca_pbe_2x2,wire_length_um,944433
menorca_pbe_b,bench_cycles_per_tile,375.8
menorca_pbe_b,bench_drain_slots_seen,32
menorca_pbe_b,bench_drain_turn_slots_b,160
menorca_pbe_b,bench_drain_turn_slots_base,199
menorca_pbe_b,bench_drain_turn_wait_cycles,386
menorca_pbe_b,bench_drain_wait_cycles,376
menorca_pbe_b,bench_pixels_per_clock,7.88
menorca_pbe_b,cell_area_um2,5368.84
menorca_pbe_b,core_area_um2,135151
menorca_pbe_b,die_area_um2,136890
menorca_pbe_b,excepted_endpoints,8
menorca_pbe_b,exceptions,6
menorca_pbe_b,hold_slack_ns,0.00261
menorca_pbe_b,max_delays_ns,1.111
menorca_pbe_b,period_ns,1.111
menorca_pbe_b,power_mw,206.513
menorca_pbe_b,setup_slack_ns,0.011192
menorca_pbe_b,synth_cells,20782
menorca_pbe_b,timed_endpoints,43166
menorca_pbe_b,wire_length_um,1.08817e+06
pbe_part,bench_cycles_per_tile,454.8
pbe_part,bench_drain_wait_cycles,550
pbe_part,bench_pixels_per_clock,7.88
pbe_part,cell_area_um2,8412.95
pbe_part,core_area_um2,19943.9
pbe_part,die_area_um2,20571.3
pbe_part,excepted_endpoints,0
pbe_part,exceptions,2
pbe_part,hold_slack_ns,0.000547
pbe_part,period_ns,1.111
pbe_part,power_mw,41.7037
pbe_part,setup_slack_ns,0.043555
pbe_part,synth_cells,37859
pbe_part,timed_endpoints,56672
pbe_part,wire_length_um,384444
pbe_part_b,bench_cycles_per_tile,375.8
pbe_part_b,bench_drain_slots_seen,32
pbe_part_b,bench_drain_turn_slots_b,160
pbe_part_b,bench_drain_turn_slots_base,199
pbe_part_b,bench_drain_turn_wait_cycles,386
pbe_part_b,bench_drain_wait_cycles,376
pbe_part_b,bench_pixels_per_clock,7.88
pbe_part_b,cell_area_um2,8412.95
pbe_part_b,core_area_um2,19943.9
pbe_part_b,die_area_um2,20571.3
pbe_part_b,excepted_endpoints,0
pbe_part_b,exceptions,2
pbe_part_b,hold_slack_ns,0.000547
pbe_part_b,period_ns,1.111
pbe_part_b,power_mw,42.5561
pbe_part_b,setup_slack_ns,0.043555
pbe_part_b,synth_cells,37728
pbe_part_b,timed_endpoints,56678
pbe_part_b,wire_length_um,384592
pbe_part_rf,bench_cycles_per_tile,375.8
pbe_part_rf,bench_drain_slots_seen,32
pbe_part_rf,bench_drain_turn_slots_b,160
pbe_part_rf,bench_drain_turn_slots_base,199
pbe_part_rf,bench_drain_turn_wait_cycles,386
pbe_part_rf,bench_drain_wait_cycles,376
pbe_part_rf,bench_pixels_per_clock,7.88
pbe_part_rf,cell_area_um2,8437.74
pbe_part_rf,core_area_um2,18733.1
pbe_part_rf,die_area_um2,19341.3
pbe_part_rf,excepted_endpoints,0
pbe_part_rf,exceptions,2
pbe_part_rf,hold_slack_ns,0.003807
pbe_part_rf,period_ns,1.111
pbe_part_rf,power_mw,62.4541
pbe_part_rf,setup_slack_ns,0.064959
pbe_part_rf,synth_cells,37704
pbe_part_rf,timed_endpoints,56766
pbe_part_rf,wire_length_um,390143
