# The derivative in two rows takes the top's settings and changes its arrangement.
source [file join [file dirname [info script]] menorca_pbe.cfg.tcl]

# FLOORPLAN
# Two rows of two partitions, u_part0 and u_part1 in the south row. The middle cut of the strip
# carries about 2,000 nets, so no render state copy stands there.
set part_rows 2
set part_columns 2
set copy_sites {column column}       ;# stacked above the staging buffers, pins facing west
set copy_orientations {R0 R0}
set strip_height 54.0                ;# 200 rows of pin registers, queues and steering
# The IR drop analysis feeds each partition at the row through its middle, and the top's M6
# straps repeat every 10.8 um. With 8.37 um (31 rows) between the rows, the north row's middle
# lies 17 pitches above the south row's, on the same place within a strap pair. With 10 um it
# fell 1.85 um from the nearest pair, and the north partitions read 2.4% of drop there.
set row_channel 8.37
set channel_blockages 1              ;# soft, so that the top's logic stays in the strip

# PINS
set clock_pin_site {channel 0}       ;# under the middle channel, between the two columns
set west_pin_span rows

# SPARE CELLS
set spare_macro_sides {copy fakeram7_64x256 staging fakeram_256x128}

# CLOCK TREE
set hold_margin 16                   ;# sign-off read the gated dispatch branch 14 ps later than the flow did
