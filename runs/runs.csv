run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
place-01,2026-12-25,42c4a18,place,-314.9,-364266.7,-17.6,-,-,23881.9,198374
place-02,2026-12-25,20ddf32,place,-361.5,-164364.9,-20.6,-,-,14834.6,111695
