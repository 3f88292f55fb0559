# The derivative with register-file park stores takes the partition's settings and changes only
# what its park store needs.
source [file join [file dirname [info script]] pbe_part.cfg.tcl]

# FLOORPLAN
# The narrower south edge has 257 free slots east of 0.57 for the 269 pins of the clear values
# and the drain, so their stretch starts at 0.54.
set south_pin_stretches {
  {note_* ord_* park_full}                                   0.08 0.40
  {scan_in* core_clk part_rst_n scan_en scan_out*}           0.43 0.54
  {clear_value* stage_free* drain_* buf_drained*}            0.54 1.00
}

# The files' pins are as small as the banks', so the router enters them on M4 from the east.
dict set via_free_pin_edges fakeregfile_64x64 {V4 0.1}

# SPARE CELLS
# A cluster beside each of the eight macros, on its pin side.
set spare_macro_sides {bank fakeregfile_128x64 park fakeregfile_64x64}

# CLOCK TREE
# Sign-off read the near-critical hold ends of the first routed partition at most 3.5 ps worse
# than the flow, and those fed from ports up to 12.9 ps worse, since its timer takes the port
# budgets from another reference register (make pbe_part_rf-hold-correlation).
set hold_margin 4
set input_hold_margin 17
