run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first-synthesis-l1,85a662d,engine,synthesis,-0.181,,,,,30523,LANES 1: 34629 cells (7164 registers); chosen
first-synthesis-l2,85a662d,engine,synthesis,-0.177,,,,,31099,LANES 2: 38413 cells (7596 registers)
first-synthesis-l3,85a662d,engine,synthesis,-0.154,,,,,31765,LANES 3: 42751 cells (8028 registers)
