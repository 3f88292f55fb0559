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

# TIMING REPAIR
# Sign-off read the chain ends into u_part3 26 ps later than the flow: its reference register for
# the port budgets is clocked 12.6 ps later than the flow's, and its extraction adds 13.5 ps on the
# 400 um link. Setup repair after detailed routing keeps 30 ps in hand.
set setup_margin 30
