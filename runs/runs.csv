run,date,commit,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
synth_depth40,2026-12-23,579c7bd,pbe_part,synthesis,-0.026,,,,,10382
synth_depth32,2026-12-23,579c7bd,pbe_part,synthesis,-0.042,,,,,9464
synth_depth64,2026-12-23,579c7bd,pbe_part,synthesis,-0.097,,,,,13373
synth_depth40,2026-12-23,579c7bd,menorca_pbe,synthesis,-0.160,,,,,56704
place_first,2026-12-23,579c7bd,pbe_part,detailed placement,0.000,0.000,-0.010,,,11960
place_first,2026-12-23,579c7bd,menorca_pbe,detailed placement,-0.388,-4.542,-0.006,,,104381
place_upper_layers,2026-12-23,c5c5b91,pbe_part,detailed placement,0.000,0.000,-0.009,,,11680
place_upper_layers,2026-12-23,c5c5b91,menorca_pbe,detailed placement,-0.330,-0.906,-0.006,,,102972
synth_depth32_medium,2026-12-23,0b5d898,pbe_part,synthesis,-0.033,,,,,9282
synth_depth32_high,2026-12-23,0b5d898,pbe_part,synthesis,-0.027,,,,,9198
cts_first,2026-12-23,ef5b78c,pbe_part,clock tree,0.000,0.000,-0.067,,,11744
route_first,2026-12-23,48499ff,pbe_part,routed and filled,0.037,0.000,0.009,23,1076,11535
gr_strip55,2026-12-23,48499ff,menorca_pbe,global route (failed),-0.079,-0.443,0.000,60502,,
gr_strip70_trial,2026-12-23,48499ff,menorca_pbe,global route (failed),-0.029,-0.106,0.000,31074,,
route_chainfix,2026-12-23,b277149,pbe_part,routed and filled,0.000,0.000,0.000,23,1102,11460
