run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
synth_01,2026-12-22,triangle_tile,synthesis,,,,,,5823,40736,uncommitted,first tile RTL without shared multipliers; 6081 flip-flops
synth_01,2026-12-22,curve_intersector,synthesis,,,,,,,25549,uncommitted,tile as a black box; 8841 flip-flops
synth_02,2026-12-22,triangle_tile,synthesis,,,,,,3770,27669,8d6971c,one multiplier per wide product over two stages; 3670 flip-flops
synth_02,2026-12-22,curve_intersector,synthesis,,,,,,,22860,8d6971c,8883 flip-flops
place_01,2026-12-22,triangle_tile,placement,24.1,0,,,,4242,29612,8d6971c,ideal clocks; utilization 60.9%
place_01,2026-12-22,curve_intersector,placement,-15.0,-355.5,,,,7539,51347,8d6971c,tile outputs into the bank nodes; 28000 repeaters on the spine
tile_signoff_01,2026-12-23,triangle_tile,signoff,26.7,0,6.9,0,0,4423,31455,8779ab2,25 of 27 checks pass; scan_out[1] unbuffered; no record
tile_signoff_02,2026-12-23,triangle_tile,signoff,26.7,0,6.9,0,0,4423,31455,4e6cd25,figures recorded; 26 of 27 checks pass; scan_out[1] unbuffered (pending)
tile_layout_01,2026-12-23,triangle_tile,global route,6.8,0.0,8.4,11002,,4442,31776,cb8cc76,first tree and global route; M3 and M5 kept back 0.30 and overflowed
tile_layout_02,2026-12-23,triangle_tile,global route,10.0,0.0,10.0,1193,,4549,33160,cb8cc76,placement density 0.62 for 0.66; no gain and 1400 more buffers; reverted
tile_layout_03,2026-12-23,triangle_tile,GDS,19.2,0.0,6.5,34,0,4423,31500,cb8cc76,M3 and M5 at 0.10; last setup steps off after global route; hold margin 6 ps
tile_layout_04,2026-12-23,triangle_tile,views,18.9,0.0,8.0,7,0,4423,31455,cb8cc76,scan_en multicycle in the flow; pins on M5; views one corner a session
tile_layout_05,2026-12-23,triangle_tile,views,18.7,0.0,8.7,7,0,4423,31455,707d5dc,constraints read again on global routes and extracted wires; sign-off slack +26.7/+7.8 ps
top_layout_01,2026-12-23,curve_intersector,clock tree,-314.5,-11732.2,7.8,,,6919,45170,cb8cc76,early tile views; scan_en into tile scan_en timed at 909 ps; SRAM leads -25 to +12 ps
top_layout_02,2026-12-23,curve_intersector,clock tree,-12.4,-287.7,7.4,,,6947,45478,cb8cc76,scan_en multicycle; SRAM clocks attached by measured delay; leads 37 to 59 ps
top_layout_03,2026-12-23,curve_intersector,clock tree,-48.2,-2835.7,6.0,,,6986,47914,cb8cc76,multicycle in the constraints and a new placement; early tile views
top_layout_04,2026-12-23,curve_intersector,global route (failed),-11.0,-184.3,7.3,28483,,7041,46588,cb8cc76,routed tile views; tile pins early before the tree; centre channel held 3873 cells; GRT-0232
top_layout_05,2026-12-23,curve_intersector,global route,-236.3,-13049.5,-1.7,497,,10233,74996,a917d3a,soft blockages in the channels; repair added 33142 buffers against neighbours
top_layout_06,2026-12-23,curve_intersector,global route,-48.3,-2548.7,9.7,48,,6644,43316,a917d3a,buffers against neighbours off at both levels
top_layout_07,2026-12-23,curve_intersector,global route,-19.3,-25.0,5.6,673,,6381,41629,707d5dc,constraints read again after global route; M4 region kept in full at SRAM pin edges
top_layout_08,2026-12-23,curve_intersector,global route,-28.8,-254.7,-8.3,1938,,6201,40141,707d5dc,region strips 12 um with M2 0.3 cut capacity instead; reverted
top_layout_09,2026-12-23,curve_intersector,global route,-7.9,-12.9,0.2,75,,6288,40685,707d5dc,region strips removed
top_layout_10,2026-12-23,curve_intersector,GDS,-17.4,-210.1,-5.3,41,0,6329,41280,707d5dc,M2 keeps back 0.35 at the top; tile outputs into bank 2 node miss setup; fill inputs miss hold at FF
top_layout_11,2026-12-23,curve_intersector,GDS,7.6,0.0,-9.5,25,0,6320,40992,4e6cd25,hold margin 12 and setup margin 20 ps; nine fill inputs miss hold at FF by up to 9.5 ps
synth_03,2026-12-23,curve_intersector,synthesis,,,,,,16215,23338,5349915,fill port registers on the free clock with an enable; 478 more cells
tile_layout_06,2026-12-23,triangle_tile,views,17.7,0.0,5.9,7,0,4415,31560,8ce42a8,a buffer on every scan output after stitching
tile_signoff_03,2026-12-23,triangle_tile,signoff,23.7,0,7.0,0,0,4415,31560,8ce42a8,26 of 27 checks pass; electrical fails only on the pending row that no longer covers a miss
tile_signoff_04,2026-12-23,triangle_tile,signoff (stopped),,,,,,,,8ce42a8,stopped: the Vt swap rewrote the layout under it
tile_layout_07,2026-12-23,triangle_tile,final (rejected),-68.2,-205.7,5.9,,0,4415,31560,uncommitted,SLVT to LVT by slack on the flow's own constraints; swaps on one path added up
tile_layout_08,2026-12-23,triangle_tile,views,17.7,0.0,5.9,7,0,4415,31560,01cc589,SLVT to LVT with each swap timed again; 323 cells; SLVT 24.0% RVT 39.5%
tile_signoff_05,2026-12-23,triangle_tile,signoff,23.7,0,7.0,0,0,4415,31560,01cc589,SIGNOFF PASS; 27 checks pass
top_layout_12,2026-12-23,curve_intersector,GDS,3.9,0.0,0.1,28,0,6493,43752,5349915,fill registers on the free clock; hold at FF no longer fails on fill inputs
top_layout_13,2026-12-23,curve_intersector,global route,1.8,0.0,13.8,35,,6437,42971,uncommitted,M4 keeps back 0.05 instead of 0.20; overflow no lower; reverted
top_layout_14,2026-12-23,curve_intersector,global route,-0.8,-1.5,23.1,23,,6465,43318,uncommitted,M2 at 0.20 and M4 at 0.10; overflow 23; reverted
top_layout_15,2026-12-23,curve_intersector,global route,-27.9,-57.4,27.5,28,,6493,43752,uncommitted,100 rounds for the router; it stops at round 26 of its own accord; reverted
top_layout_16,2026-12-23,curve_intersector,GDS,4.9,0.0,-6.3,304,0,6434,43026,01cc589,tile views after the Vt swap; job registers 53 ps after the reference at FF miss hold by up to 6.7 ps
top_layout_17,2026-12-23,curve_intersector,GDS,2.1,0.0,5.2,304,0,6436,43095,0634765,routed repair on extracted wires after detailed route; 69 hold buffers; 9 fill inputs without a port buffer after the flow's remapping
top_layout_18,2026-12-23,curve_intersector,GDS,4.0,0.0,5.2,41,0,6437,42841,ffef91d,logic strips 42 um wide under the tiles' vertex pins
top_layout_19,2026-12-23,curve_intersector,GDS,4.3,0.0,6.9,67,0,6480,43213,7eb64cb,M6 straps 2.88 um apart over the tiles and M7 straps 5.4 um apart for the drop; routed repair added 1091 hold buffers
top_signoff_01,2026-12-23,curve_intersector,signoff,3.3,0,2.6,0,0,6436,43095,0634765,layout top_layout_17; 25 checks pass; structure (unread APB inputs) electrical (9 fill inputs on remapped gates) ir (2.10%) levels (stale row) and record fail
top_layout_20,2026-12-23,curve_intersector,GDS,2.9,0.0,5.1,74,0,6392,42123,696707d,a held buffer at every input from placement on; 5 buffers added; every port meets a buffer
top_signoff_02,2026-12-23,curve_intersector,signoff (stopped),,,,0,,,,7eb64cb,layout top_layout_19; IR passes; electrical fails on 2 fill inputs; stopped in DRC for the layout of top_layout_20
tile_signoff_06,2026-12-23,triangle_tile,signoff,23.7,0,7.0,0,0,4415,31560,696707d,SIGNOFF PASS again on the same layout; the report of tile_signoff_05 was lost to a run started into its folder
top_signoff_03,2026-12-23,curve_intersector,signoff,7.8,0,4.2,74,0,6392,42123,696707d,SIGNOFF PASS; 29 checks pass; IR 1.94%; figures recorded
make_signoff_01,2026-12-23,triangle_tile,signoff,23.7,0,7.0,0,0,4415,31560,2a68260,make signoff from a clean checkout; SIGNOFF PASS (26 checks); same layout as tile_signoff_06
make_signoff_01,2026-12-23,curve_intersector,signoff,7.8,0,4.2,74,0,6392,42123,2a68260,make signoff from a clean checkout; SIGNOFF PASS (29 checks) and 16 of 16 own checks pass; 55 minutes in all; same layout as top_signoff_03
top_layout_21,2026-12-23,curve_intersector,global route,-60.8,-860.1,-19.1,25,,6580,44335,uncommitted,soft blockages in the gaps over and under every SRAM; overflow from 74 to 25 but setup at global route 31 ps worse
top_layout_22,2026-12-23,curve_intersector,detailed route (failed),-49.3,-1321.6,-15.6,96,2968,6614,44801,uncommitted,as top_layout_21 with the fill write data held to M6-M7; detailed route ended with 2968 violations and extraction refused 1072 shorts
top_layout_23,2026-12-23,curve_intersector,GDS,-19.5,-3384.3,-12.6,25,0,6699,45901,uncommitted,as top_layout_21 to GDS; misses setup at SS and hold at FF after the routed repair; not kept
tile_layout_09,2026-12-23,triangle_tile,views,18.9,0.0,6.4,,0,4407,31433,uncommitted,every spine pin on an M5 track of its own; run ends 23.9 um from the corner; SLVT swap from 80 ps; not kept
top_layout_24,2026-12-23,curve_intersector,global route,-116.6,,12.1,,,6734,47587,uncommitted,strip 58 um and 512 fill repeaters in each north channel 20 um up; repeater blocks and bank 0 strip over capacity; not kept
top_layout_25,2026-12-23,curve_intersector,GDS,5.0,0.0,7.1,223,0,6764,45216,uncommitted,fill repeaters split over both rows with 256 in each channel; first global route 26 tracks over and 223 after repair; not kept
top_layout_26,2026-12-23,curve_intersector,global route,1.6,0.0,-3.8,207,,6354,41307,uncommitted,a fill driver per bit in the centre channel and chained repeaters held from repair; 115 tracks over before repair at the spine centre; not kept
tile_layout_10,2026-12-23,triangle_tile,views,18.6,0.0,6.4,,0,4389,31330,uncommitted,as tile_layout_09 with scan chains stitched band by band; not kept
top_layout_27,2026-12-23,curve_intersector,global route,9.9,0.0,-1.6,188,,6481,42926,uncommitted,as top_layout_25 with the band-by-band chains; 19 tracks over before repair and 188 after; not kept
tile_layout_11,2026-12-23,triangle_tile,views,23.7,0.0,6.7,,0,4333,30606,uncommitted,as tile_layout_10 with each chain grouped by clock branch; not kept
top_layout_28,2026-12-23,curve_intersector,global route,5.7,0.0,12.1,531,,6290,40934,uncommitted,as top_layout_27 with chains grouped by clock branch; 3086 hold cells against 5455; 49 tracks over before repair and 531 after; not kept
tile_layout_12,2026-12-23,triangle_tile,views,16.5,0.0,7.6,,0,4306,30146,uncommitted,signed-off pins with chains stitched band by band and grouped by clock branch; 1414 cells fewer; not kept
top_layout_29,2026-12-23,curve_intersector,GDS,-93.8,-7568.4,5.4,45,0,6715,46274,uncommitted,signed-off floorplan on tile_layout_12 with the same chains; scan-input hold cells 391 against 4364 but 8288 hold cells after global route on bank-node inputs; not kept
tile_recovery_01,2026-12-23,triangle_tile,Vt recovery,6.0,0.0,5.9,,,4415,31560,292b362,from tile_layout_08; 8291 cells to higher Vt; SLVT 13.2% RVT 60.8%; leakage SS 940.5 to 615.2 uW
tile_signoff_07,2026-12-23,triangle_tile,signoff,10.5,0,7.0,0,0,4415,31560,292b362,recovered tile; 28 checks pass; record fails for want of a row in runs/signoff.csv; leakage at TT 0.0605 mW
top_recovery_01,2026-12-23,curve_intersector,Vt recovery,3.8,0.0,5.1,,,6392,42123,292b362,from top_layout_20 with the recovered tile views; 7958 cells; SLVT 6.4% RVT 85.2%; leakage SS 981.5 to 429.7 uW
top_signoff_04,2026-12-23,curve_intersector,signoff (logic timing project),4.5,0,4.2,,,6392,42123,292b362,recovered top; 15 checks pass; levels and record fail for want of signoff.csv rows; goals unmeasured in a partial run
tile_signoff_08,2026-12-23,triangle_tile,signoff (release),10.5,0,7.0,0,0,4415,31560,c807f54,recovered tile with --release; SIGNOFF PASS with 29 checks
make_signoff_02,2026-12-23,triangle_tile,signoff,23.7,0,7.0,0,0,4415,31560,292b362,make signoff from a clean checkout; closed tile SIGNOFF PASS (27 checks); same layout as tile_signoff_06
make_signoff_02,2026-12-23,curve_intersector,signoff,7.8,0,4.2,74,0,6392,42123,292b362,closed top SIGNOFF PASS (29 checks); same layout as top_signoff_03
make_signoff_02,2026-12-23,triangle_tile_recovered,signoff,10.5,0,7.0,0,0,4415,31560,292b362,recovered tile SIGNOFF PASS (27 checks) with --record; 8291 masters changed
make_signoff_02,2026-12-23,curve_intersector_recovered,signoff,4.5,0,4.2,74,0,6392,42123,292b362,recovered top SIGNOFF PASS (29 checks) with --record; 7958 masters changed; flat timing -7.6 ps at SS fails the own checks (18 of 19 pass); 2 h 52 min in all
tile_recovery_02,2026-12-23,triangle_tile,Vt recovery,16.0,0.0,5.9,,,4415,31560,344dedf,setup band 16 ps in the tile; sign-off timing +21.4 ps alone; leakage SS 644.2 uW; flat timing of the top still -6.7 ps on u_tile_3 depth_lead; not kept
flat_timer_01,2026-12-23,curve_intersector,flat timing,7.8,0.0,13.0,,,,,8f78c1e,closed layouts of the rebuilt flow; func SS; layout tool default +1.62 ps (tile path +73.16); joint inputs off +7.79 (+94.39); OpenSTA +7.84 (+94.51) in 5 min 53 s and 10.1 GB
tile_recovery_03,2026-12-23,triangle_tile,Vt recovery,6.0,0.0,5.9,,,4415,31560,f9a71fe,plan as tile_recovery_01 (8291 cells; leakage SS 940.5 to 615.2 uW); flat stage undid no move
top_recovery_03,2026-12-23,curve_intersector,Vt recovery,3.8,0.0,5.1,,,6392,42123,f9a71fe,planned with the closed tile's views; 7958 cells; leakage SS 981.5 to 429.7 uW; flat stage undid no move; flat on the flow's wires +6.1 ps setup SS and +5.6 ps hold FF
recovery_flat_probe_01,2026-12-23,curve_intersector,flat recovery,7.8,0.0,13.0,,,,,f9a71fe,one flat session func SS with a 10 ps setup band; 3117 tile and 1280 top moves undone in 13 passes; not kept
make_signoff_03,2026-12-24,triangle_tile,signoff,23.7,0,7.0,0,0,4415,31560,1e7adbc,make signoff from a clean checkout beside the locked limits; closed tile SIGNOFF PASS (28 checks)
make_signoff_03,2026-12-24,curve_intersector,signoff,7.8,0,4.2,74,0,6392,42123,1e7adbc,closed top SIGNOFF PASS (30 checks)
make_signoff_03,2026-12-24,triangle_tile_recovered,signoff (release),10.5,0,7.0,0,0,4415,31560,1e7adbc,recovered tile SIGNOFF PASS with --release (29 checks); flat stage undid no move
make_signoff_03,2026-12-24,curve_intersector_recovered,signoff (release),4.5,0,4.2,74,0,6392,42123,1e7adbc,recovered top SIGNOFF PASS with --release (31 checks); 19 of 19 own checks pass; flat +4.3 ps setup SS and +4.1 ps hold FF; 2 h 16 min in all
ci_01,2026-12-23,both,CI,,,,,,,,4021c37,scripts/ci.sh in a fresh clone with an empty HOME: 9 of 9 steps pass in 1076 s
tile_layout_13,2026-12-24,triangle_tile,GDS,13.7,0.0,5.6,,,4315,30275,uncommitted,chains by clock branch (96c093d); SLVT swap from 80 ps; scan-input hold cells 18 against 573
top_layout_30,2026-12-24,curve_intersector,GDS,3.4,0.0,5.0,,,6245,40388,uncommitted,chains by clock branch on tile_layout_13 with the outline computed from that tile (spine 59.40 um); setup -95.7 ps at global route; reproduces the top_layout_29 signature
top_layout_31,2026-12-24,curve_intersector,global route,-7.5,-9.6,11.9,,,6559,44327,75af10a,commit 75af10a rebuilt with its own tile (chains by band without grouping); stopped at global route
top_layout_32,2026-12-24,curve_intersector,GDS,2.8,0.0,5.1,10,,6156,39272,uncommitted,chains by clock branch with release 1.0's outline; 1300 hold cells on tile outputs; 112 tile-output endpoints under 0 ps without hold cells at global route
top_layout_33,2026-12-24,curve_intersector,GDS,2.9,0.0,5.1,,,6192,39499,uncommitted,as top_layout_32 with the bank registers held to their strip by a region; setup -60.9 ps at global route; ray-constant repeaters 1380 against 1542; not kept
top_layout_34,2026-12-24,curve_intersector,global route,-137.0,-11551.8,12.0,2029,,6279,41261,uncommitted,region and tile clock pins set by their banks; overflow 2029 tracks at the strip of bank 1; stopped
top_layout_35,2026-12-24,curve_intersector,global route,-16.3,-16.3,9.1,14,,6206,38212,uncommitted,tile clock pins set by their banks without the region; hold margin 12 ps on the tree and 9 ps after global route; stopped
top_layout_36,2026-12-24,curve_intersector,GDS,3.2,0.0,5.1,16,,6217,39618,uncommitted,as top_layout_35 with 5 ps on the tree; 1674 hold cells on the fill inputs
tile_layout_14,2026-12-24,triangle_tile,GDS,16.7,0.0,7.9,,,4286,30227,uncommitted,hold buffers free for every step; they became port buffers and repeaters; not kept
tile_layout_15,2026-12-24,triangle_tile,GDS,22.5,0.0,5.3,,,4267,30010,1be3a2c,hold buffers in hold repair only; 789 hold cells
top_layout_37,2026-12-24,curve_intersector,GDS,2.4,0.0,5.4,18,,6042,38265,1be3a2c,hold buffers in hold repair only on tile_layout_15; 2393 hold cells; tile-output endpoints under 12 ps without hold cells 18
top_layout_38,2026-12-24,curve_intersector,GDS,1.3,0.0,4.0,15,,6020,38066,uncommitted,as top_layout_37 with the tile registers 25 ps ahead of their banks; hold 4.0 ps under the routed repair's 5 ps; not kept
rebuild_1_0,2026-12-24,both,GDS,2.9,0.0,5.1,74,,6392,42123,1e7adbc,checkout of release 1.0 rebuilt to GDS after release 1.1 (make layout-tile layout-top); tile 31560 cells +17.7/+5.9 ps and top 42123 cells +2.9/+5.1 ps as in make_signoff_03's layouts
top_layout_39,2026-12-24,curve_intersector,GDS,2.6,0.0,5.2,10,,6021,38005,0e26d88,"as top_layout_37 with each moved clock pin's buffer beside its tree node; port registers -19.0/+26.6 ps about their mean (clock report, extracted); 2226 hold cells; overflow 10 tracks first and repaired"
ci_02,2026-12-24,both,CI,,,,,,,,85d8cce,.ci/run in a fresh clone with an empty HOME: 9 of 9 steps pass in 1381 s
make_signoff_04,2026-12-24,triangle_tile,signoff,27.7,0,5.3,0,0,4267,30010,85d8cce,make signoff RECOVERY_SIGNOFF_FLAGS=--release from a fresh clone beside the locked limits; closed tile SIGNOFF PASS (28 checks)
make_signoff_04,2026-12-24,curve_intersector,signoff,4.6,0,0.6,10,0,6021,38005,85d8cce,closed top SIGNOFF FAIL: ir VSS 2.0117% against 2.0%; goals open (placed_cells 38005 against 37500); 28 checks pass
make_signoff_04,2026-12-24,triangle_tile_recovered,signoff (release),9.9,0,5.3,0,0,4267,30010,85d8cce,recovered tile SIGNOFF PASS with --release (29 checks)
make_signoff_04,2026-12-24,curve_intersector_recovered,signoff (release),2.3,0,0.6,10,0,6021,38005,85d8cce,recovered top SIGNOFF FAIL with --release on the open goal placed_cells only (30 checks pass; IR 1.99%; power 330.7 mW); 19 of 19 own checks pass; flat +2.4 ps setup SS and +1.7 ps hold FF
grt_margin_0,2026-12-24,curve_intersector,GDS,2.8,0.0,5.0,10,,5969,37584,uncommitted,top_layout_39 from its tree with no setup margin after global route (20 ps before); 37584 cells against 38005; not released (its grid is that of release 1.1)
grt_margin_10,2026-12-24,curve_intersector,GDS,2.8,0.0,5.1,8,,5998,37797,uncommitted,as grt_margin_0 with 10 ps; routed setup read -15.4 ps before the routed repair; not kept
top_layout_40,2026-12-24,curve_intersector,GDS,3.0,0.0,5.7,696,,5961,35954,6fea13c,SRAM grid halo 0.5 um above and below and no setup margin after global route; sign-off IR 1.25% VDD and 0.74% VSS; global route overflow 880 tracks first and 696 repaired (24 with the old grid on its placement); not released
top_layout_41,2026-12-24,curve_intersector,GDS,,,,26,,6089,39222,uncommitted,rows cut 1.2 um above and below every macro with release 1.1's grid; overflow 26 tracks but 2958 hold buffers after global route (1249 on the fill data registers) and setup -52.7 ps there; 39222 cells at global route; not kept
hold_floor_20,2026-12-24,curve_intersector,global route,-47.7,-1974.0,9.0,,,6098,39331,uncommitted,top_layout_41 from its tree with a setup floor of 20 ps for the hold repair after global route; no gain; not kept
grt_margin_20_41,2026-12-24,curve_intersector,global route,-59.5,-2495.0,9.3,,,6137,39643,uncommitted,top_layout_41 from its tree with release 1.1's setup margin of 20 ps after global route
make_signoff_05,2026-12-24,triangle_tile,signoff,27.7,0,5.3,0,0,4267,30010,c9ff8fb,make signoff RECOVERY_SIGNOFF_FLAGS=--release from a fresh clone (made at 0453159 and fast-forwarded to c9ff8fb before the top's layout); closed tile SIGNOFF PASS (28 checks)
make_signoff_05,2026-12-24,curve_intersector,signoff,6.1,0,2.7,696,0,5961,35954,c9ff8fb,closed top SIGNOFF PASS (30 checks); IR 1.25% VDD and 1.30% VSS; workload power 337.5 mW; port registers within 24.4 ps of their mean at SS
make_signoff_05,2026-12-24,triangle_tile_recovered,signoff (release),9.9,0,5.3,0,0,4267,30010,c9ff8fb,recovered tile SIGNOFF PASS with --release (29 checks)
make_signoff_05,2026-12-24,curve_intersector_recovered,signoff (release),-0.2,,,696,,5961,35954,c9ff8fb,recovered top failed setup at SS by 0.24 ps (u_tile_14/hit_t[1] to bank 3 node_key_q[22]; 6.2 ps on the layout's extraction); run stopped; top recovery band raised to 10 ps
ci_03,2026-12-24,both,CI,,,,,,,,c9ff8fb,.ci/run in a fresh clone with an empty HOME: 9 of 9 steps pass in 1104 s
ci_04,2026-12-24,both,CI,,,,,,,,4764280,.ci/run in a fresh clone with an empty HOME: 9 of 9 steps pass in 1116 s
make_signoff_06,2026-12-24,triangle_tile,signoff,27.7,0,5.3,0,0,4267,30010,b832655,make signoff RECOVERY_SIGNOFF_FLAGS=--release from a fresh clone (made at 170a7e7 and fast-forwarded to b832655 during the run; records and documents only); closed tile SIGNOFF PASS (28 checks)
make_signoff_06,2026-12-24,curve_intersector,signoff,6.1,0,2.7,696,0,5961,35954,b832655,closed top SIGNOFF PASS (30 checks); IR 1.25% VDD and 1.30% VSS; workload power 337.5 mW
make_signoff_06,2026-12-24,triangle_tile_recovered,signoff (release),9.9,0,5.3,0,0,4267,30010,b832655,recovered tile SIGNOFF PASS with --release (29 checks)
make_signoff_06,2026-12-24,curve_intersector_recovered,signoff (release),6.0,0,2.7,696,0,5961,35954,b832655,recovered top SIGNOFF PASS with --release (31 checks); IR 1.25% VDD and 1.27% VSS; workload power 330.5 mW; 19 of 19 own checks pass; flat +9.3 ps setup SS and +2.7 ps hold FF; release 1.1 declared
handoff_1_1,2026-12-24,both,hand-off,,,,,,,,b832655,make handoff HANDOFF_VARIANT=recovered in the tree of make_signoff_06: stream and model checks pass and every view reads back; make handoff-faults fails each planted fault
eco_layout_04,2026-12-24,curve_intersector_eco,ECO edits,-648.9,,-4.6,0,0,,36325,uncommitted,first ECO stage on make_signoff_06's recovered top; hit counter counted at the transfer edge beside control's counters; late enable at the start of the carry chain
eco_layout_05,2026-12-24,curve_intersector_eco,ECO repaired,-466.4,,2.4,0,0,6013,36441,uncommitted,enable as the last mux of the increment; res_ready over 300 um to the counter unbuffered (fan-out 45)
eco_layout_10,2026-12-24,curve_intersector_eco,ECO repaired,-964.8,-21677.9,2.1,203,0,6026,36592,uncommitted,counter beside the result port; first places by the median of the fan-out ends; increment spread out
eco_layout_18,2026-12-24,curve_intersector_eco,ECO repaired,0.6,0,2.0,0,0,6071,37011,uncommitted,repair after detailed route and routed repair; counter on the port registers' clock leaves: port spread +48.9 ps and res_ready to taken_q -3.1 ps at sign-off (first review)
eco_layout_20,2026-12-24,curve_intersector_eco,ECO repaired,-25.4,-822.5,3.9,0,0,6043,36689,uncommitted,registered hit pulse and second counter in the control logic; result register paths slowed by the flags' loads
eco_layout_21,2026-12-24,curve_intersector_eco,ECO repaired,-5.6,-5.6,4.1,0,0,6055,36865,uncommitted,tap buffers on base nets; idle slowed by new registers on control's clock leaves; eco_probe_01 slew miss at an SRAM input driver
eco_layout_22,2026-12-24,curve_intersector_eco,ECO repaired,-0.6,-1.0,5.6,0,0,6058,36876,uncommitted,ECO clock leaf buffers; eco_probe_02 hold miss of 10.6 ps at FF on new scan hops
eco_layout_23,2026-12-24,curve_intersector_eco,ECO repaired,-0.8,-1.3,5.4,0,0,6064,36964,24f16dd,hold cells on the new scan hops and held cells over a limit released; eco_probe_03 slack electrical frozen pass; second review found tapped base nets free
eco_layout_24,2026-12-25,curve_intersector_eco,ECO repaired,-4.7,-4.7,5.4,0,0,6063,36952,e28ab60,every base net held; sign-off +4.9 ps setup and +2.4 ps hold (eco_probe_04); 1205 cells added and 207 removed; no base instance moved or resized
eco_signoff_01,2026-12-25,curve_intersector_eco,signoff,4.8,0,2.4,,0,6063,36952,9048848,make signoff-top-eco with --record on eco_layout_24 (build copied from make_signoff_06); SIGNOFF PASS (30 checks); power 330.6 mW; IR 1.29% VDD and 1.27% VSS; runs/signoff.csv row written
eco_checks_01,2026-12-25,curve_intersector_eco,project checks,4.9,0,3.4,,,,36952,9048848,"project-checks-eco on eco_layout_24: 19 checks of release 1.1 (four-state fault on the patched RTL) and the ECO's equivalence, change counts, tile views and frozen sources, frozen list, wrap test and bad inputs; flat +4.9 ps setup SS and +3.4 ps hold FF"
ci_05,2026-12-25,both,CI,,,,,,,,9048848,scripts/ci.sh in a fresh clone with an empty HOME and CI_THREADS=6 beside a sign-off run; 9 of 9 steps pass in 1547 s; the function step runs the top and the ECO'd top side by side
handoff_eco_01,2026-12-25,both,hand-off,,,,,,,,49f48f8,make handoff-eco on eco_layout_24 with the recovered tile: stream and model checks pass and every view reads back (worst setup +4.8 ps SS and hold +2.4 ps FF in the read-back); make handoff-faults-eco fails each planted fault; 11 min
ci_06,2026-12-25,both,CI,,,,,,,,49f48f8,scripts/ci.sh in a fresh clone with an empty HOME on 8 threads; 9 of 9 steps pass in 1439 s
eco_layout_25,2026-12-25,curve_intersector_eco,ECO repaired,-4.7,-4.7,5.4,0,0,6063,36952,82bb04c,make eco-top on the copy of make_signoff_06's build after the stage's script moved to tools/: 6_final.def; 6_final.v; changes; points; held cells and edits equal to eco_layout_24's byte for byte
eco_cone_01,2026-12-25,curve_intersector_eco,analysis,,,,,,,36952,8e36c96,make eco-mutant-cone on eco_layout_24 (rebuilt by make from tools/eco_apply.tcl with equal DEF and netlist): eco_28639 as OR2x2 changes res_found in 994 of 200000 random states and res_valid next is 0 in all; eco_41896 as AND3x1 in 5483 of 20000 with 2752 at 1
eco_faults_02,2026-12-25,curve_intersector_eco,project checks,,,,,,,36952,951fa07,make eco-wrap and make eco-faults on eco_layout_25: the control unit test passes with the read after reset; it fails on the saturating counter; on the read one edge early and on the value one above the count reset to 0; every other bad input fails as before
ci_07,2026-12-25,both,CI,,,,,,,,ebfe512,scripts/ci.sh in a fresh clone with an empty HOME and CI_THREADS=6 beside the release run make_signoff_07; 9 of 9 steps pass in 1397 s
ci_08,2026-12-25,both,CI,,,,,,,,2b3d6ba,scripts/ci.sh in a fresh clone with an empty HOME and CI_THREADS=4 beside the release run: the three function runs in the background on one thread each; 10 of 10 steps pass in 2092 s (function-top 1969 s; function-eco 2092 s)
make_signoff_07,2026-12-25,triangle_tile,signoff,27.7,0,5.3,0,0,4267,30010,82bb04c,make signoff RECOVERY_SIGNOFF_FLAGS=--release from a fresh clone at 82bb04c (not moved); closed tile SIGNOFF PASS (28 checks)
make_signoff_07,2026-12-25,curve_intersector,signoff,6.1,0,2.7,696,0,5961,35954,82bb04c,closed top SIGNOFF PASS (30 checks); workload power 337.5 mW
make_signoff_07,2026-12-25,triangle_tile_recovered,signoff (release),9.9,0,5.3,0,0,4267,30010,82bb04c,recovered tile SIGNOFF PASS with --release (29 checks)
make_signoff_07,2026-12-25,curve_intersector_recovered,signoff (release),6.0,0,2.7,696,0,5961,35954,82bb04c,recovered top SIGNOFF PASS with --release (31 checks); workload power 330.5 mW; 19 of 19 own checks pass
make_signoff_07,2026-12-25,curve_intersector_eco,signoff (release),4.8,0,2.4,,0,6063,36952,82bb04c,ECO'd top SIGNOFF PASS with --release (31 checks; record 17 of 17); ECO layout equal to eco_layout_24 byte for byte; project-checks-eco ran only the ECO's 7 checks (list read before the Makefile set it) and eco-frozen-check rebuilt the top and the ECO on the recovered tile's views and failed; run stopped at 06:09
make_signoff_08,2026-12-25,both,signoff,,,,,,,,ece2c3f,release run from a fresh clone at ece2c3f; stopped after 23 min when the second fault of the ECO checks' rules was found
eco_checks_02,2026-12-25,curve_intersector_eco,project checks,4.9,0,3.4,,,,36952,88ec327,make project-checks-eco on eco_layout_25 with the recovered stages dated after the closed ones: 25 of 25 checks pass (18 of release 1.1 with the recovered tile views in their recipes; the ECO's 7 with their bad inputs); nothing rebuilt; flat +4.9 ps setup SS; +3.4 ps hold FF
ci_09,2026-12-25,both,CI,,,,,,,,3b0b2b0,scripts/ci.sh in a fresh clone with an empty HOME on 8 threads beside the release run make_signoff_09; function checks in the background; 10 of 10 steps pass in 892 s
make_signoff_09,2026-12-25,triangle_tile,signoff,27.7,0,5.3,0,0,4267,30010,88ec327,make signoff RECOVERY_SIGNOFF_FLAGS=--release from a fresh clone at 88ec327 (not moved; git status clean at the end; 2 h 39 min); closed tile SIGNOFF PASS (28 checks)
make_signoff_09,2026-12-25,curve_intersector,signoff,6.1,0,2.7,696,0,5961,35954,88ec327,closed top SIGNOFF PASS (30 checks); workload power 337.5 mW; layout equal to make_signoff_06's byte for byte
make_signoff_09,2026-12-25,triangle_tile_recovered,signoff (release),9.9,0,5.3,0,0,4267,30010,88ec327,recovered tile SIGNOFF PASS with --release (29 checks)
make_signoff_09,2026-12-25,curve_intersector_recovered,signoff (release),6.0,0,2.7,696,0,5961,35954,88ec327,recovered top SIGNOFF PASS with --release (31 checks); workload power 330.5 mW; 19 of 19 own checks pass
make_signoff_09,2026-12-25,curve_intersector_eco,signoff (release),4.8,0,2.4,,0,6063,36952,88ec327,ECO'd top SIGNOFF PASS with --release (31 checks; record 17 of 17); ECO layout equal to eco_layout_24's byte for byte; 25 of 25 checks on the ECO'd layout with their bad inputs; flat +4.9 ps setup SS and +3.4 ps hold FF; eqcheck EQUIVALENT; release 1.2 declared
handoff_eco_02,2026-12-25,both,hand-off,,,,,,,,88ec327,make handoff-eco in the tree of make_signoff_09: stream and model checks pass and every view reads back (worst setup +4.8 ps SS and hold +2.4 ps FF in the read-back); make handoff-faults-eco fails each planted fault; 10 min; git status clean after
eco_layout_26,2026-12-25,curve_intersector_eco,ECO repaired,-2.5,-2.5,4.2,0,0,6062,36950,9489afd,make eco-top on a fresh build of the sources (base and recovered top equal to release 1.2's figures: 35954 cells; 414.3 uW); patch with the counter read's mend; 152 points changed; 1205 cells added and 209 removed; no base instance moved or resized
tile_signoff_09,2026-12-25,triangle_tile_recovered,signoff (release),9.9,0,5.3,0,0,4267,30010,27d07d8,recovered tile SIGNOFF PASS with --release (29 checks) beside the locked limits of 28000 planned cells (size bar 42000)
eco_signoff_02,2026-12-25,curve_intersector_eco,signoff,2.1,0,3.4,,0,6062,36950,d4e33a6,signoff run with --record on eco_layout_26; SIGNOFF PASS (30 checks); worst setup at the job counter's increment; power 330.6 mW; IR 1.22% VDD and 1.27% VSS; size bar 35007 cells (23627 synthesized); runs/signoff.csv row written
eco_checks_03,2026-12-25,curve_intersector_eco,project checks,2.2,0,3.2,,,,36950,0f23c2b,make project-checks-eco on eco_layout_26: 23 of 25 pass (flat +2.2 ps setup SS and +3.2 ps hold FF; eqcheck EQUIVALENT; 100% of base kept); eco-tile-views and eco-faults fail for want of the recovered top's sign-off report; which this build did not make
ci_10,2026-12-25,both,CI,,,,,,,,d4e33a6,scripts/ci.sh in a fresh clone with an empty HOME on 6 threads beside eco_signoff_02; 10 of 10 steps pass in 1460 s (24 min; over the 20 min aim with the other run beside it)
make_signoff_10,2026-12-25,triangle_tile,signoff,27.7,0,5.3,0,0,4267,30010,0f23c2b,closed tile SIGNOFF PASS (28 checks) beside the locked limits of 28000 planned cells
make_signoff_10,2026-12-25,curve_intersector,signoff,6.1,0,2.7,696,0,5961,35954,0f23c2b,closed top SIGNOFF PASS (30 checks) beside the locked limits of 23338 planned cells (23314 synthesized); workload power 337.5 mW
make_signoff_10,2026-12-25,triangle_tile_recovered,signoff (release),9.9,0,5.3,0,0,4267,30010,0f23c2b,recovered tile SIGNOFF PASS with --release (29 checks)
make_signoff_10,2026-12-25,curve_intersector_recovered,signoff (release),6.0,0,2.7,696,0,5961,35954,0f23c2b,recovered top SIGNOFF PASS with --release (31 checks); workload power 330.5 mW; 19 of 19 own checks pass
make_signoff_10,2026-12-25,curve_intersector_eco,signoff (release),2.1,0,3.4,,0,6062,36950,0f23c2b,ECO'd top SIGNOFF PASS with --release (31 checks; record and levels included); ECO layout equal to eco_layout_26's byte for byte; 25 of 25 checks on the ECO'd layout with their bad inputs; fresh clone not moved; 3 h 39 min; git status clean; release 1.3 declared
handoff_eco_03,2026-12-25,both,hand-off,,,,,,,,0f23c2b,make handoff-eco in the tree of make_signoff_10: stream and model checks pass and every view reads back (worst setup +2.1 ps SS and hold +3.4 ps FF in the read-back); make handoff-faults-eco fails each planted fault; 12 min; git status clean after
