run,date,commit,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
synth_depth40,2026-12-23,579c7bd,pbe_part,synthesis,-0.026,,,,,10382
synth_depth32,2026-12-23,579c7bd,pbe_part,synthesis,-0.042,,,,,9464
synth_depth64,2026-12-23,579c7bd,pbe_part,synthesis,-0.097,,,,,13373
synth_depth40,2026-12-23,579c7bd,menorca_pbe,synthesis,-0.160,,,,,56704
place_first,2026-12-23,579c7bd,pbe_part,detailed placement,0.000,0.000,-0.010,,,11960
place_first,2026-12-23,579c7bd,menorca_pbe,detailed placement,-0.388,-4.542,-0.006,,,104381
place_upper_layers,2026-12-23,c5c5b91,pbe_part,detailed placement,0.000,0.000,-0.009,,,11680
place_upper_layers,2026-12-23,c5c5b91,menorca_pbe,detailed placement,-0.330,-0.906,-0.006,,,102972
