# The derivative with register-file park stores takes the partition's settings and changes only
# what its park store needs.
source [file join [file dirname [info script]] pbe_part.cfg.tcl]

# FLOORPLAN
# The narrower edge and the denser M5 straps (see the power grid) leave 234 free slots east of
# 0.54 for the 269 pins of the clear values and the drain, so the stretches move west.
set south_pin_stretches {
  {note_* ord_* park_full}                                   0.04 0.32
  {scan_in* core_clk part_rst_n scan_en scan_out*}           0.34 0.45
  {clear_value* stage_free* drain_* buf_drained*}            0.45 1.00
}

# The files' pins are as small as the banks', so the router enters them on M4 from the east.
dict set via_free_pin_edges fakeregfile_64x64 {V4 0.1}

# SPARE CELLS
# A cluster beside each of the eight macros, on its pin side.
set spare_macro_sides {bank fakeregfile_128x64 park fakeregfile_64x64}

# POWER GRID
# The top's IR drop analysis feeds each partition along the row through its middle and takes the
# current up every M5 strap to the top's M6 straps. With the files' clocks the partition draws
# 62 mW against the B partition's 43 mW, and at the base's 5.4 um pitch the top read 1.67% on
# VSS against 1.0%. Straps at half the pitch halve the current in each of them.
set straps {M5 {0.12 0.072 2.7 0.3}}

# CLOCK TREE
# Sign-off read the near-critical hold ends of the first routed partition at most 3.5 ps worse
# than the flow, and those fed from ports up to 12.9 ps worse, since its timer takes the port
# budgets from another reference register (make pbe_part_rf-hold-correlation).
set hold_margin 4
set input_hold_margin 17
