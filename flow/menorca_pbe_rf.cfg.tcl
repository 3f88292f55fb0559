# The derivative with register-file park stores takes the top's settings around its narrower
# partitions.
source [file join [file dirname [info script]] menorca_pbe.cfg.tcl]

# POWER GRID
# The narrower partitions put their middle row 2.8 um from the nearest M6 pair at the base's
# offset, so the M6 pairs are set from the placed partitions.
set strap_over_partition_middle {M6}

# SPARE CELLS
# A small cluster on the pin side of each render state copy and staging buffer.
set spare_macro_sides {copy fakeram7_64x256 staging fakeram_256x128}

# CLOCK TREE
# Sign-off read the near-critical hold ends of the first routed top at most 6.5 ps worse than
# the flow (make menorca_pbe_rf-hold-correlation).
set hold_margin 7
