# Menorca-PBE partition with register-file park stores: the specification's limits at the 900 MHz speed grade
kind = "block"
kit = "asap7"
cells = 54000

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 1.2

# Outline: the partition's area at 53% utilization in a 1.5:1 rectangle, with eight macros
[[goal]]
figure = "die_area_um2"
max = 19700
