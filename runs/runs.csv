run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
001,synthesis,+2.673,0,,,,2707043,depth 8; first full RTL; timed without wires at ss
001,synthesis,+0.104,0,,,,2717228,depth 4 after timing fixes; synthesis wire estimate
