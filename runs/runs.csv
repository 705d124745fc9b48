run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,d9ecb7a,detailed placement,-59.6,-125.6,,,,21296,78585,first full-size synthesis and placement; SS; ideal clocks; no timing repair
