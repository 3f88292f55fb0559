name,figure,value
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
