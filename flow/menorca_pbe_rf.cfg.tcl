# The derivative with register-file park stores takes the top's settings around its narrower
# partitions.
source [file join [file dirname [info script]] menorca_pbe.cfg.tcl]
