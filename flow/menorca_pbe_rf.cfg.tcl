# The derivative with register-file park stores takes the top's settings around its narrower
# partitions.
source [file join [file dirname [info script]] menorca_pbe.cfg.tcl]

# POWER GRID
# The narrower partitions put their middle row 2.8 um from the nearest M6 pair at the base's
# offset, so the M6 pairs are set from the placed partitions.
set strap_over_partition_middle {M6}
