source flow/pbe_part.cfg.tcl
set max_routing_layer M6
