run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
lane_r1,lane,placed,-10.4,-11.3,14.6,0,,14057.1,75978
