run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
synth_01,2026-12-22,triangle_tile,synthesis,,,,,,5823,40736,uncommitted,first tile RTL without shared multipliers; 6081 flip-flops
synth_01,2026-12-22,curve_intersector,synthesis,,,,,,,25549,uncommitted,tile as a black box; 8841 flip-flops
synth_02,2026-12-22,triangle_tile,synthesis,,,,,,3770,27669,8d6971c,one multiplier per wide product over two stages; 3670 flip-flops
synth_02,2026-12-22,curve_intersector,synthesis,,,,,,,22860,8d6971c,8883 flip-flops
place_01,2026-12-22,triangle_tile,placement,24.1,0,,,,4242,29612,8d6971c,ideal clocks; utilization 60.9%
place_01,2026-12-22,curve_intersector,placement,-15.0,-355.5,,,,7539,51347,8d6971c,tile outputs into the bank nodes; 28000 repeaters on the spine
tile_signoff_01,2026-12-23,triangle_tile,signoff,26.7,0,6.9,0,0,4423,31455,8779ab2,25 of 27 checks pass; scan_out[1] unbuffered; no record
tile_signoff_02,2026-12-23,triangle_tile,signoff,26.7,0,6.9,0,0,4423,31455,4e6cd25,figures recorded; 26 of 27 checks pass; scan_out[1] unbuffered (pending)
