run,date,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,notes
P01,2026-12-25,cla_part,place,-391.9,-370007,-15.7,,,6352.4,,arrangement 2; first full-size placement without setup repair; buffer selects broadcast from single registers
P02a,2026-12-25,cla_part,place,-35.3,-618.1,-26.3,,,6234.2,,arrangement 1; selects copied per lane; setup repair after placement
P02b,2026-12-25,cla_part,place,-55.9,-2878.5,-16.8,,,6331.7,,arrangement 2; same settings as P02a
G03a,2026-12-25,cla_part,groute,,,,38343,,,,arrangement 1; all overflow against the adjusted capacity with free tracks left
G03b,2026-12-25,cla_part,groute,,,,67057,,,,arrangement 2; global route congested; 3428 nets across the middle against 2767 tracks
G04a,2026-12-25,cla_part,place,-38.7,-179.5,-27.9,,,6284.5,38282,arrangement 1; straps at 10.8 um; chains ordered by clock gate; ingress registers drifted 221 um from their pins
G04a,2026-12-25,cla_part,groute,-314.3,-147093.1,-50.9,23207,,7629.3,55200,arrangement 1; all overflow with free tracks left; worst ends are clock gate enables
G04b,2026-12-25,cla_part,groute,,,,63877,,,,arrangement 2; global route congested; 3628 nets across the middle against 2895 tracks
G05,2026-12-25,cla_part,place,38.5,0.0,-12.8,,,6385.4,,arrangement 1; link registers fenced in the north band; rejected
G05,2026-12-25,cla_part,groute,,,,267847,,,,arrangement 1; global route congested; the fence kept out the logic between its registers and 10648 nets crossed its edge
G06a,2026-12-25,cla_part,place,-34.5,-836.4,-24.6,,,6231.3,38987,arrangement 1; ingress registers fixed under their pins
G06a,2026-12-25,cla_part,groute,-345.7,-148745.7,-56.3,32789,,7437.0,52361,arrangement 1; all overflow with free tracks left; north band 95% and south band 88% after hold repair
G06b,2026-12-25,cla_part,place,-54.8,-2813.0,-24.5,,,6281.7,39395,arrangement 2; same settings as G06a
G06b,2026-12-25,cla_part,groute,,,,88862,,,,arrangement 2; global route congested; 3885 nets across the middle against 2895 tracks; 2688 gcell edges short of tracks
G07,2026-12-25,cla_part,place,-6.9,-17.0,-21.9,,,6172.1,37689,arrangement 1; both bands capped at 62% during global placement; scan flops free for repair
G07,2026-12-25,cla_part,groute,-232.7,-99716.1,-18.6,40334,,7701.6,54283,arrangement 1; routed with 3180 gcell edges short of free tracks after hold repair; worst ends behind the tree are clock gate enables and early registers
T01a,2026-12-25,cla_top_a,place,8.8,0.0,7.1,,,2211.1,18887,partition views arrangement 1 placed with ideal clocks; band utilization 6.3%; die 749.952 x 289.98 um aspect 2.59 outside the floorplan check window; partition drain and scan outputs break the slew limit
T01b,2026-12-25,cla_top_b,place,2.7,0.0,7.2,,,2198.8,18758,revision B of T01a; die starts at y = 5.40 um; north and west pins unchanged; south pins keep x and order
S01,2026-12-25,cla_part+cla_top_a,signoff,,,,,,,,lock design bench mutants and early sign-off at both levels; partition mutants 90% with its own bench (83.3% by the top's bench alone)
C01a,2026-12-25,cla_part,place,-23.4,-99.2,-15.3,,,6219.4,37504,arrangement 1; M5 clock wire values and BUFx12f tree; SRAM clocks off the tree; delay cells free; BUFx12f at drn_data and scan_out pins; drain registers fixed under their pins
C01a,2026-12-25,cla_part,groute,,,,51075,,,,arrangement 1; drain word inputs -190.9 ps after routing; incremental route stopped with an error; drain registers left to the placer since
C01b,2026-12-25,cla_part,place,-82.9,-1201.7,-21.9,,,6221.1,37690,as C01a with drain registers free; port buffers moved after setup repair
C01b,2026-12-25,cla_part,groute,,,,35138,,,,arrangement 1; congested at the first route; 745 gcell edges short of tracks; 2418 nets across the half B row 2 channel against 2345 tracks
C01c,2026-12-25,cla_part,place,-14.7,-122.0,-21.8,,,6233.7,37849,port buffers ahead of setup repair
C01c,2026-12-25,cla_part,groute,,,,19868,,,,M5 and M6 routing reserve 15%; congested at the first route; 6 gcell edges short of tracks
C02a,2026-12-25,cla_part,groute,-220.5,-64705.5,-4.3,18429,,7423.1,51857,flow configuration; route accepted with overflow; root gate set between macro rows 1 and 2; tree 369-397 ps; 4 gcell edges short at the end; root gate enable -98.3
C02b,2026-12-25,cla_part,groute,-258.7,-62976.2,-12.8,20026,,7569.5,53566,clock gate copies with all gate cells free; tree 302-341 ps in 14 levels; root gate met; drain gate branch 200 ps late; rejected
C02c,2026-12-25,cla_part,groute,-187.5,-146351.0,-46.2,22951,,7358.9,50323,C02a without the root gate move; 4606 gcell edges short at the end; route is sensitive to small placement changes
C02a,2026-12-25,cla_part,place,-14.7,-122.0,-21.8,,,6334.5,,flow configuration of C02a at placement, reproduced by make ci in a clean checkout of commit 7084605
T02a,2026-12-25,cla_top_a,place,13.6,0.0,6.9,,,,18409,top on the views of C02a's placed partition, reproduced by make ci in a clean checkout of commit 7084605; band utilization 6.2%; aspect 2.59
C02d,2026-12-25,cla_part,route,,,,,802,,,detailed route of C02a's global route at 8 threads; 802 violations left and open nets; the router stopped as the count fell too slowly; a second try with wires off track also left 802
C03,2026-12-25,cla_part,place,-9.6,-17.8,-18.5,,,,,root gate enable registered in the partition; delay cells barred from setup repair
C03,2026-12-25,cla_part,groute,-158.1,-128843.9,-4.9,64907,,7893.5,,5248 gcell edges short at the end; horizontal overflow on M6 over the macros beside both channels in macro rows 1 and 2; worst ends alignment gate enable from lnk_beat and macro addresses
C04,2026-12-25,cla_part,place,5.7,0.0,-19.6,,,6321.7,,channels sized at 50% utilization; die 181.44 x 226.80 um
C04,2026-12-25,cla_part,groute,-303.0,-215026.8,1.4,72548,,7222.8,,0 gcell edges short at the end; setup repair run alone was taken back whole for its hold cost; rejected
C05,2026-12-25,cla_part,groute,-204.3,-64019.4,-3.0,,,,,as C04 with setup and hold repaired together at global route; 7 gcell edges short at the end; worst ends write data into macro row 0 and sum registers
C05,2026-12-25,cla_part,route,,,,,699,,,detailed route stopped as the count fell too slowly; extraction refused the route (357 faults); a second call restarted from the guides and was stopped at 254265 violations
C06,2026-12-25,cla_part,groute,-181.4,-59299.6,-5.3,,,,,as C05 with SLVT delay cells barred; 4 gcell edges short at the end
C06,2026-12-25,cla_part,route,,,,,1149,,,most violations where the channels meet the gaps between macro rows (more nets than tracks) and M6 shorts
C07,2026-12-25,cla_part,groute,-192.4,-35797.7,0.5,,,,,as C06 with the rows of macros 4.32 um apart; die 181.44 x 234.36 um; 20 gcell edges short at the end
C07,2026-12-25,cla_part,route,,,,,5769,,,violations at the channel ends of the gaps between macro rows rose fivefold; rejected
C06,2026-12-25,cla_part,route,-172.9,-49471.1,3.2,,1149,,,route kept with its violations; timing on global route estimates since extraction refuses the shorts; fill cells and GDS written
E01,2026-12-25,cla_part,eco,-172.5,-48881.8,3.1,,26070,,51395,ECO round on C06 on estimated wires; 101 slew pins repairable; its reroute stood at 26070 violations after nine iterations and was stopped
S02,2026-12-25,cla_part,signoff,-105.3,,3.2,,1273,7389.0,51395,whole sign-off run on the layout of C06; SIGNOFF FAIL; deck 39; IR 1.10%; power 95.0 mW; SLVT 23.2%
S03,2026-12-25,cla_top_a,signoff,-390.3,,-3.8,,0,,24633,whole sign-off run on the views of C06; SIGNOFF FAIL; deck 159 (the partition's); IR 1.18%; idle ratio 0.0142 on the final netlists; scan shift 36 chains pass
F01,2026-12-25,cla_part+cla_top_a,flat,-391.4,-124939.4,-8.4,,,,,flat timing on the outputs of S02 and S03; shift hold -160.3 ps at SS
T03a,2026-12-25,cla_top_a,route,-213.5,,-0.8,,0,,27842,clock trees balanced to the partition views (pin lead 401 to 420 ps); reset pins timed from the clock edge; worst ends the link inputs into the partitions
T03a,2026-12-25,cla_top_a,eco,-213.5,,3.1,,0,,29760,ECO round: 1918 cells added; hold closed at FF; no setup gained
T03b,2026-12-25,cla_top_b,route,-112.4,,-1.2,,0,,27295,revision B of T03a; the trim took one delay cell out (420.8 to 404.0 ps)
T03b,2026-12-25,cla_top_b,eco,-104.8,,5.0,,0,,27749,ECO round: 454 cells added; hold closed at FF
S04,2026-12-25,cla_top_a,signoff,-210.2,,3.1,,0,,29760,sign-off on T03a after its ECO round without drc and the bench checks; structure passes; IR 3.12% once the partitions count with their own power (424 mW in all)
F02,2026-12-25,cla_part+cla_top_a,flat,-184.6,-121691.0,-38.0,,,,,flat timing on the outputs of S02 and S04; FF hold -14.9 ps on drn_ready into the FIFO macros
M01,2026-12-25,cla_part,mutants,,,,,,,,mutants check alone on the RTL of commit 862c4cd; 27 of 30 over all modules and 16 of 20 in control logic with both benches; 25 of 30 (83.3%) by the top testbench alone; draw of S02
M02,2026-12-25,cla_part,mutants,,,,,,,,partition mutants 8 12 18 19 38 simulated by hand beside the unmutated top in the 12 runs and in 300 further core resets; no top output differed in any cycle
H01,2026-12-25,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,hand-off views of the three levels from the final layouts of C06 and of T03a and T03b after their ECO rounds; pin comparison of the final layouts equal (5863 pins); band utilization by the floorplan check 7.4% (A) and 8.8% (B) placed; light sign-off of cla_top_b passes but for its die area (220449.6 um2 against 208800)
C08,2026-12-25,cla_part,groute,-255.6,-101465.2,-11.0,33732,,,,bank 0 turned by 180 degrees; the bank select joins bits that then stand 22 to 47 um apart; rejected
C09,2026-12-25,cla_part,groute,-177.1,-78498.3,-15.1,16836,,,,SRAM clocks hung by script from the highest level of the built tree (mean unreadable); rejected
C09b,2026-12-25,cla_part,groute,-307.1,-144437.4,-132.7,18416,,,55712,SRAM clocks hung from the tree level nearest the target lead; long branches off upper levels delayed their registers; rejected
C09c,2026-12-25,cla_part,groute,-209.2,-95219.2,-68.6,10303,,,,as C09b with levels within 30 um of the SRAM; rejected
C10,2026-12-25,cla_part,groute,-232.6,-80517.5,-0.2,22535,,,,SRAMs on the tree with a pin latency of -30 ps built as skew; SRAMs 11 to 46 ps ahead of the mean
C11,2026-12-25,cla_part,groute,-127.3,-36790.1,-4.1,53422,,,,clock gates copied for every 64 registers and alignment chains placed along their paths
C11b,2026-12-25,cla_part,groute,-251.3,-101767.9,-14.6,13962,,,47788,clock gate copies alone; hold buffers 7480 (531 on the write data)
C12a,2026-12-25,cla_part,groute,-121.4,-26656.3,-6.9,51532,,,47702,alignment chains at 15 30 and 60% of the path; hold buffers 5392 (243 on the write data)
C12a,2026-12-25,cla_part,route,,,,,60229,,,stopped after five rounds as the count fell too slowly; rejected
C13,2026-12-25,cla_part,groute,-202.9,-81925.2,-0.3,25015,,,,C12a with cell-free strips of 1.5 um in front of every pin zone; rejected
C14,2026-12-25,cla_part,groute,-226.7,-70313.2,-24.5,7759,,,,C11b with the strips; ingress registers miss hold at FF
C14,2026-12-25,cla_part,route,-208.1,-56288.3,-1.0,,85,,,no open net; timing on estimates since extraction refused the shorts
C15,2026-12-25,cla_part,groute,-285.5,-119181.5,-3.0,29172,,,,C14 with alignment chains at 10 20 and 40% of the path; rejected
C16,2026-12-25,cla_part,groute,-329.4,-100071.2,3.9,7219,,,,C14 with ingress registers at a pin latency of -20 ps
C16,2026-12-25,cla_part,route,-162.9,-46820.3,7.8,,16,,,extracted; ingress built 25 to 33 ps ahead of the mean
C17,2026-12-25,cla_part,groute,-292.9,-106879.1,3.3,8680,,,,committed configuration; ingress latency -15 ps
C17,2026-12-25,cla_part,route,-158.5,-42281.4,4.8,,16,,,extracted; 0 violations in the router's rounds and 16 metal spacing on the 14 nm seam between the middle macros
C18,2026-12-25,cla_part,groute,-183.6,-60406.9,-3.4,8468,,,,C17 with the enable logic moved to the clock gate copies
C19,2026-12-25,cla_part,groute,-292.9,-106879.1,3.3,8680,,,,C17 with a larger area allowance for repair given by environment; no effect; rejected
C20,2026-12-25,cla_part,groute,-146.4,-48628.4,4.3,4442,,,,C18 with the middle macro columns 0.446 um apart; die 181.872 um wide
C21,2026-12-25,cla_part,groute,-205.1,-55429.8,-15.6,29103,,,,C20 with alignment chains at 15 30 and 60% of the path; rejected
C20,2026-12-25,cla_part,route,-123.3,-30647.3,-1.3,,103,,,no open net; 64 M6 shorts over the pin edge of the middle column of half B; estimates since extraction refused the shorts; views written
C22,2026-12-25,cla_part,route,-193.7,-70943.7,-8.3,,43,,,no open net; estimates; rejected for its timing
S05,2026-12-25,cla_part,signoff,-108.9,,-1.5,,,,,slack and electrical only on the final layout of C20; 345 setup ends miss at SS; hold -1.5 ps at FF on 5 ingress registers; slew over at 29 pins at SS
E02,2026-12-25,cla_part,eco,-89.6,-6221.5,0.5,,3401,,,ECO round on C20: slew and hold repair and a setup repair that resized 7776 cells and rerouted 18222 nets; the reroute stopped at 3401 violations; taken back
E03,2026-12-25,cla_part,eco,-102.3,-29728.6,0.7,,559,,,ECO round on C20 with slew and hold repair only; 3840 nets rerouted and 559 violations left; taken back by the stage's own guard
V01,2026-12-25,cla_part,vt,-107.4,-30747.1,-0.6,,103,,51648,Vt recovery on C20: 668 SLVT cells with 60 ps of setup slack at their pins and neighbours swapped to LVT; SLVT share 25.29% to 24.00%; estimates; the partition's final layout
T04,2026-12-25,cla_top_a,eco,-207.0,-252651.8,10.5,,0,,25945,grid from the partitions' current (M7 pairs at their middles every 7.104 um; M8 pairs every 10.8 um; M9 every 21.312 um); aclk chain's scan pins on aclk; port buffers at aresetn lnk_ready and test_mode; port hold at the endpoints
T04,2026-12-25,cla_top_a,signoff,-197.9,,10.4,,,,25945,sign-off --only ir electrical crossings constrained slack; IR 0.925% VDD and 0.97% VSS; TT setup +2.1 ps; all four checks pass
T04,2026-12-25,cla_part+cla_top_a,flat,-172.4,-135788.1,-0.7,,,,,flat timing on the outputs of S02 and T04; hold +21.4 ps at SS and +9.7 ps in shift; FF hold -0.7 ps inside the partitions and -36.9 ps in shift on the AXI outputs
T05a,2026-12-25,cla_top_a,route,-152.1,-109697.3,-0.8,,0,,,first build on the partition of C20 before its strip fill; balanced to the partition's mean arrival (399.3 ps); superseded by T06
T06a,2026-12-25,cla_top_a,route,-131.9,,-1.8,,0,,27479,built at commit ea30bdb on the final partition (C20 with V01 and strip fill); pin lead 382 to 401 ps against the mean of 399.3
T06a,2026-12-25,cla_top_a,eco,-127.6,,0.8,,0,,28299,ECO round; hold closed at FF; SLVT share 4.6%
T06b,2026-12-25,cla_top_b,route,-124.9,,-1.4,,0,,27066,revision B of T06a
T06b,2026-12-25,cla_top_b,eco,-122.2,,0.7,,0,,28048,ECO round; hold closed at FF; SLVT share 13.3%
S06,2026-12-26,cla_part,signoff,-108.9,,-1.5,,112,,51648,whole run on the final partition of C20 after V01; 21 checks pass; open routing (112) drc (8 M4.S.2) lvs (69 shorts) slack electrical (29 slew pins) and the die area; a first attempt stopped on a full disk after finding 368 row wells cut off by the empty pin strips
P03,2026-12-26,cla_part,port_latency,,,,,,,,port registers within 30 ps of the layout's mean (worst -24.7 ps) and 1153 of 1566 beyond 30 ps of the view's mean (worst -35.3 ps); check fails
F03,2026-12-26,cla_part+cla_top_a,flat,-127.4,-225373.7,-37.6,,,,,flat timing on the outputs of S06 and S07; SS hold met; FF hold -37.6 ps on the top's drn_data outputs; FF shift hold -72.2 ps on the AXI outputs
H02,2026-12-26,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,hand-off views of the three levels from the final layouts of C20 (V01) and T06a and T06b after their ECO rounds; minimum clk period at SS 799.8 ps (A) and 794.4 ps (B)
I02,2026-12-26,cla_top_a+cla_top_b,idle_power,,,,,,,,idle ratio on the final netlists of T06 with C20: A 3.44% and 3.43% at SS 1.42% at TT; B 3.47% and 3.46% at SS 1.38% at TT; limit 15% at SS
S07,2026-12-26,cla_top_a,signoff,-133.2,,-11.6,,0,,28301,whole run on the layout of T06a after its ECO round; 25 checks pass (IR electrical crossings constrained routing lvs drc in 459 of 2291 windows among them); open slack levels goals; its power and IR counted the top alone since the partition's record was not yet written
S07b,2026-12-26,cla_top_a,signoff,,,,,,,,power and IR again with each partition at the 96.28 mW of S06: 429.4 mW and a static drop of 0.79% (5.5 mV); both pass
S08,2026-12-26,cla_top_b,signoff,-121.1,,-5.8,,0,,28050,whole run on the layout of T06b after its ECO round; 25 checks pass (drc in 459 of 2291 windows IR 0.90% with the partitions' power LVS routing); fails slack electrical (3 AXI ports without a buffer) and levels; die area open
V02,2026-12-26,cla_part,vt,-87.7,-14409.8,-0.6,,103,,51648,Vt stage on C20 at commit d6a9cf8: 2068 cells of failing setup paths to SLVT then 2736 SLVT cells with 40 ps of slack to LVT; SLVT share 24.00%; global route estimates
S09,2026-12-26,cla_part,signoff,-95.5,-2574,-1.1,,8,,51648,whole run on C20 after V02; 22 checks pass; open routing drc lvs slack (127 ends) electrical (31 slew pins) goals
T07t1,2026-12-26,cla_top_a,eco,-137.6,-93587.0,0.7,,0,,26908,trial: clock roots balanced on the mean of the slow and fast lateness of the partitions; sign-off slack run -137.0 ps setup and -12.5 ps hold at FF on 3484 ends; taken back
T07t2,2026-12-26,cla_top_a,eco,-117.7,-124879.6,-1.2,,0,,34275,trial: hold margin of 25 ps in the top's ECO round; 7990 cells added; sign-off slack run -133.2 ps setup and -15.6 ps hold at FF on 2588 ends; taken back
T07a,2026-12-26,cla_top_a,route,-150.6,-173824.4,0.7,,0,,30911,built at commit e21a5a7 on the views of V02; input port buffers held from placement
T07a,2026-12-26,cla_top_a,eco,-129.9,-175150.4,0.8,,0,,30911,ECO round; SLVT share 7.3%
T07b,2026-12-26,cla_top_b,route,-160.7,-183733.5,-4.7,,0,,31958,revision B of T07a
T07b,2026-12-26,cla_top_b,eco,-125.6,-230995.1,0.6,,0,,33372,ECO round; SLVT share 6.8%
S10,2026-12-26,cla_top_a,signoff,-136.3,-156100,-9.0,,0,,30911,whole run on T07a; 26 checks pass; open slack (drn_ready into the FIFO macros; hold -7.5 ps at FF on 342 ends) levels goals
S11,2026-12-26,cla_top_b,signoff,-125.4,-220700,-2.2,,0,,33372,whole run on T07b; 25 checks pass and electrical passes but for its stale open row; open slack levels goals
V03,2026-12-26,cla_part,vt,-81.1,-2473.0,-1.7,,103,,51648,Vt stage on C20 at commit a9565f9 on the open extractor's parasitics: 840 cells to SLVT then 1508 to LVT; SLVT share 24.00%; views' mean 388.7 ps at SS and 247.9 ps at FF
S12,2026-12-26,cla_part,signoff,-74.9,-2002,-1.6,,8,,51648,whole run on C20 after V03; 22 checks pass; open routing (112) drc (8) lvs (69 shorts) slack (99 ends) electrical (25 slew pins) goals; IR 1.10% power 96.3 mW
P04,2026-12-26,cla_part,port_latency,,,,,,,,port registers within 30 ps of the layout's mean and of the view's mean (worst -24.7 ps; view's mean 388.70 ps against 388.68 ps); check passes
T08a,2026-12-26,cla_top_a,route,-128.9,-143481.0,-5.1,,0,,29780,built at commit 6f1757e on the views of V03; port hold margins 80 and 45 ps
T08a,2026-12-26,cla_top_a,eco,-121.2,-156115.6,0.7,,0,,30961,ECO round; SLVT share 6.5%
T08b,2026-12-26,cla_top_b,route,-143.4,-138134.1,-12.3,,0,,30186,revision B of T08a
T08b,2026-12-26,cla_top_b,eco,-143.4,-193195.6,0.9,,0,,32510,ECO round; SLVT share 6.2%
S13,2026-12-26,cla_top_a,signoff,-126.0,-123200,-8.9,,,,30961,run on T08a stopped in drc when T09 replaced the layout; 20 checks had passed (electrical routing lvs ir among them); slack open: drn_ready into the FIFO macros; hold -7.3 ps at FF on 1038 ends
S14,2026-12-26,cla_top_b,signoff,-147.0,-184400,-5.1,,,,32510,run on T08b stopped in drc when T09 replaced the layout; 20 checks had passed (electrical among them); slack open: drn_ready into the FIFO macros; hold -4.0 ps at FF on 75 ends
T08t,2026-12-26,cla_top_a,eco,-72.0,-87143.3,1.0,,0,,29907,trial in its own build folder: port hold margins 40 and 25 ps; 148 input hold buffers against 310
T09a,2026-12-26,cla_top_a,route,-83.9,-53832.0,-7.1,,0,,27480,built at commit fa70fa5 on the views of V03 with port hold margins 40 and 25 ps
T09a,2026-12-26,cla_top_a,eco,-72.0,-87143.3,1.0,,0,,29907,ECO round; SLVT share 6.5%
T09b,2026-12-26,cla_top_b,route,-99.3,-88377.4,-7.3,,0,,28197,revision B of T09a
T09b,2026-12-26,cla_top_b,eco,-84.6,-148525.2,0.9,,0,,30684,ECO round; SLVT share 6.9%
F04,2026-12-26,cla_part+cla_top_a,flat,-91.0,-147788.5,-41.7,,,,,flat timing on the outputs of S12 and S15; SS hold met; FF hold -41.7 ps on the top's drn_data outputs (1040 ends); shift hold -75.8 ps at FF (1078 ends) and -7.6 ps at SS (28 ends) on the AXI outputs
I03,2026-12-26,cla_top_a+cla_top_b,idle_power,,,,,,,,idle ratio on the final netlists of T09 with the partition of V03: A 3.56% and 3.56% at SS 1.50% at TT; B 3.57% and 3.56% at SS 1.50% at TT; limit 15% at SS
S15,2026-12-26,cla_top_a,signoff,-77.5,-74000,-5.6,,0,,29907,whole run on T09a after its ECO round; 26 checks pass (electrical routing lvs IR 1.17% drc in 459 of 2291 windows among them); open slack (drn_ready into the FIFO macros and the link into the partitions; hold -4.0 ps at FF on 684 ends) levels goals
S16,2026-12-26,cla_top_b,signoff,-85.7,-135400,-5.1,,0,,30684,whole run on T09b after its ECO round; 26 checks pass (electrical routing lvs IR 0.91% drc in 459 of 2291 windows among them); open slack (hold -4.9 ps at FF on 192 ends) levels goals
H03,2026-12-26,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,hand-off views of the three levels from the final layouts of C20 (V03) and T09a and T09b after their ECO rounds; minimum clk period at SS 705.2 ps (A) and 694.4 ps (B)
R01,2026-12-26,cla_part,release,-74.9,-2002,-1.6,,8,,51648,signoff run --release on the final partition of S12: SIGNOFF FAIL; 22 checks pass; fail mutants (83.3% by the top testbench alone against 85%) routing drc lvs slack electrical goals
C23,2026-12-26,cla_part,groute,-264.0,-168088.6,-119.4,37193,,,,outline attempt: channels at 75% so that the width alone meets the goal; die 168.048 x 228.42 um (38386 um2); M6 and M3 overflow; rejected
C24,2026-12-26,cla_part,groute,-139.1,-62724.9,-70.5,32976,,,,outline attempt: macro rows abutted (0.72 um apart) and channels at 64%; die 173.232 x 221.40 um (38354 um2); rejected
C25,2026-12-26,cla_part,groute,-153.3,-27092.4,-2.8,19154,,,,outline attempt: macro rows abutted with bands at 78% and channels at 55%; die 178.416 x 214.38 um (38249 um2) meets the goal; M3 8837 and M6 6951; hold buffers 6522
C25,2026-12-26,cla_part,route,-139.5,-20079.7,-1.2,,1049,,,router stopped after 8 rounds with 1049 violations at the pin edges of the middle columns; estimates; rejected
C26,2026-12-26,cla_part,groute,-160.6,-83516.9,-9.2,23919,,,,macro rows abutted alone with C20's channels and bands; die 181.872 x 220.32 um (40070 um2); M3 overflow 11562 shows that the gaps carry escapes; rejected
E04,2026-12-26,cla_part,eco,-7.1,-27.0,-0.3,,71,,51805,sizing round on V03: slew repair; hold repair of the ends that miss (margin 0); setup by sizing alone on the open extractor's parasitics; 157 cells added 593 resized 1535 nets rerouted; timing by the open extractor and openroad after the round; 5 slew pins; kept as the first round
E05,2026-12-26,cla_part,eco,-7.9,-21.3,-1.5,,67,,,as E04 without hold repair; 19 cells added 125 resized 350 nets rerouted; 6 slew pins; not kept
E06,2026-12-26,cla_part,eco,-7.9,-33.3,0.9,,67,,,second round as E04 on E04's layout; 18 cells added 424 resized 1021 nets rerouted; no slew pin over; kept as the second round
E07,2026-12-26,cla_part,eco,-6.6,-20.5,1.5,,64,,,third round as E04 on E06's layout; 1 cell added 45 resized 120 nets rerouted; the g_slot[1] alignment gate enable still misses; not kept
P05,2026-12-26,cla_part,check,,,,,,,,port register latency on the final layout after the sizing rounds E04 and E06 with the SS extraction of S17: layout mean 390.14 ps over 9110 registers; views' mean 390.20 ps; worst -24.7 ps (ingress); 0 of 1566 beyond 30 ps; PASS
F05,2026-12-26,cla_part+cla_top_a,check,-108.1,-127350.0,-45.9,,,,,flat timing over both levels on the outputs of S17 and S18: SS setup -108.1 ps (4702 ends; drn_ready into the FIFO macros); hold -2.3 ps at SS (7 ends) and -45.9 ps at FF (1044 ends) on the top's drn_data outputs; in shift hold -68.4 ps at FF (1085 ends; AXI outputs) and met at SS
S17,2026-12-26,cla_part,signoff,-7.9,-33.3,0.9,,4,,51823,whole run on C20 after V03 and the sizing rounds E04 and E06: SIGNOFF FAIL only for its stale open row on electrical, which passed; open routing (74) drc (4) lvs (42 shorts) slack (16 ends) goals; IR 1.09%
S20,2026-12-26,cla_part,signoff,-7.9,-33.3,0.9,,4,,51823,whole run as S17 with the electrical row removed: SIGNOFF OPEN; 23 checks pass; open routing drc lvs slack goals; power 96.3 mW
H04,2026-12-26,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,hand-off views of the three levels from the final layouts of E06 and T10a and T10b after their ECO rounds; minimum clk period at SS 705.9 ps (A) and 711.8 ps (B); clk insertion at SS 634 to 771 ps (A) and 641 to 790 ps (B)
I04,2026-12-26,cla_top_a+cla_top_b,check,,,,,,,,idle ratios on the final netlists of E06 and T10 with extracted wires: A 0.0347 (no layer) and 0.0346 (paused) at SS and 0.0140 at TT; B 0.0346 and 0.0346 at SS and 0.0138 at TT; workload 308.1 mW (A) and 308.7 mW (B) at SS; PASS
T10a,2026-12-26,cla_top_a,route,-111.3,,0.0,,0,,26684,top A built again on the views of the sized partition (E06); stage figures on the layout tool's extraction before the ECO round; the round resized 2 cells and repaired no hold, which it read as met
T10b,2026-12-26,cla_top_b,route,-111.5,,-0.3,,0,,28881,top B built again on the views of the sized partition; stage figures before the ECO round
S18,2026-12-26,cla_top_a,signoff,-98.3,-85610,-12.1,,2,,26684,whole run on T10a: SIGNOFF FAIL on 2 deck violations that are the partition's M5 violation in u_part0 (then listed); 25 checks pass; open slack (drn_ready -98.3; hold -12.1 ps at FF on 1566 link ends; min_period -7.9) levels goals; IR 0.88%
S19,2026-12-26,cla_top_b,signoff,-90.5,-168500,-2.4,,2,,31033,whole run on T10b: SIGNOFF FAIL on the same 2 deck violations (then listed); 25 checks pass; open slack (hold -2.4 ps at FF on 403 ends; min_period -7.9) levels goals; IR 0.98%
R02,2026-12-26,cla_part,release,-7.9,-33.3,0.9,,4,,51823,signoff run --release on the final partition of S20: SIGNOFF FAIL; 23 checks pass; fail mutants (83.3% by the top testbench alone against 85%) routing drc lvs slack goals
H04b,2026-12-26,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,make handoff in the clean-checkout tree of the CI run of 8d57dfc after make ci at commit e5af1d4: it ran revision B's ECO round and wrote every view; exit 0
S21,2026-12-26,cla_top_a,signoff,-98.3,-85610,-12.1,,2,,26684,whole run on T10a as S18 with the partition's deck violations listed: SIGNOFF OPEN; 25 checks pass; open drc (the partition's 2 in u_part0) slack levels goals
S22,2026-12-26,cla_top_b,signoff,-90.5,-168500,-2.4,,2,,31033,whole run on T10b as S19 with the partition's deck violations listed: SIGNOFF OPEN; 25 checks pass; open drc (the partition's 2 in u_part0) slack levels goals
R03,2026-12-26,cla_top_a,release,-98.3,-85610,-12.1,,2,,26684,signoff run --release on the layout of S21: SIGNOFF FAIL; 26 checks pass; fail drc (the partition's) slack levels goals
R04,2026-12-26,cla_top_b,release,-90.5,-168500,-2.4,,2,,31033,signoff run --release on the layout of S22: SIGNOFF FAIL; 26 checks pass; fail drc (the partition's) slack levels goals
T11a,2026-12-26,cla_top_a,route,-68.6,-66249.9,8.9,,0,,23967,top A built again with the root delay chains of BUFx16f_SL; partition branch repeaters every 50 um; port hold of BUFx16f_SL; hold repair with LVT and SLVT cells only; stage figures on the layout tool's extraction before the ECO round; registers 258.4 ps behind the partition pins at FF (placement estimates) against the fast view's 248.8 ps
T11b,2026-12-26,cla_top_b,route,-87.8,-67518.1,9.7,,0,,27613,top B built as T11a; registers 265.7 ps behind the partition pins at FF (placement estimates)
S23,2026-12-26,cla_top_a,signoff,-70.8,-57420,-1.8,,,,23967,slack and electrical only on T11a after its ECO round: setup -70.8 ps over 4118 ends (drn_ready); functional hold met; shift hold -1.8 ps on 4 AXI inputs; electrical passes
S24,2026-12-26,cla_top_b,signoff,-72.0,-89610,6.7,,,,27613,slack and electrical only on T11b after its ECO round: setup -72.0 ps over 4724 ends (drn_ready; link 4450 ends to -47.5 ps); hold met in both modes; electrical passes
C27,2026-12-26,cla_part,route,,,,,47,,,probe on the final partition (E06): the router's mending pass on the routed design left 63 of its 67 violations in 8 s; a further detailed-route call with off-track spreading 49 in 184 s; five more calls 47 each; a rip-up of 6132 nets around the four crowded places 1862; not adopted (record C27)
T12a,2026-12-26,cla_top_a,route,-83.5,-11025.7,-1.9,,0,,30324,top A as T11a with the routed trim at most one delay cell ahead of the views' insertion and RVT buffers barred in the layout; stage figures before the ECO round (which repaired hold to +2.9 ps and setup to -59.3 ps); the same DEF in the experiment folder and from the committed flow
T12b,2026-12-26,cla_top_b,route,-65.9,-9190.4,4.3,,0,,26943,top B as T12a; stage figures before the ECO round (setup -47.3 ps after it, no hold repair)
S25,2026-12-26,cla_top_a,signoff,-66.8,-13760,7.2,,,,30324,slack and electrical only on T12a after its ECO round: setup -66.8 ps over 2090 ends (drn_ready 53 to -66.8; drn_data into the FIFO 319 to -42.9; link 1374 to -21.8; partition outputs into the top 331 to -24.2); hold met in both modes (+7.2 ps); electrical passes
S26,2026-12-26,cla_top_b,signoff,-57.6,-9824,3.1,,,,26943,slack and electrical only on T12b after its ECO round: setup -57.6 ps over 974 ends (drn_ready 56; drn_data into the FIFO 442 to -40.0; partition outputs 421 to -34.5; link 50 to -11.4); hold met in both modes (+3.1 ps); electrical passes
F06,2026-12-26,cla_part+cla_top_a,check,-78.8,-47336.3,-7.3,,,,,flat timing over both levels on the outputs of S20 and S27: SS setup -78.8 ps (4468 ends); hold +2.1 ps at SS and -7.3 ps at FF (126 ends); in shift hold -11.6 ps at SS (34 ends; AXI outputs) and -9.1 ps at FF (215 ends)
H05,2026-12-26,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,hand-off views from the final layouts of E06 and T12a and T12b after their ECO rounds; minimum clk period at SS 711.9 ps (A) and 708.9 ps (B); clk insertion at SS 724 to 869 ps (A) and 723 to 867 ps (B)
I05,2026-12-26,cla_top_a+cla_top_b,check,,,,,,,,idle ratios on the final netlists of E06 and T12 with extracted wires: A 0.0399 (no layer) and 0.0398 (paused) at SS and 0.0164 at TT; B 0.0386 and 0.0385 at SS and 0.0163 at TT; limit 0.15 at SS; PASS
S27,2026-12-26,cla_top_a,signoff,-66.8,-13760,7.2,,2,,30324,whole run on T12a without --record: SIGNOFF FAIL only on its record check (cell area, hold, setup and wire length moved from the figures of S21); 25 checks pass; open drc (the partition's 2 in u_part0) slack levels goals; IR 1.25% VDD and 1.22% VSS
S28,2026-12-26,cla_top_b,signoff,-57.6,-9824,3.1,,2,,26943,whole run on T12b with --record: SIGNOFF OPEN; 25 checks pass; open drc (the partition's 2 in u_part0) slack levels goals; IR 1.32% VDD and 1.15% VSS
S29,2026-12-26,cla_top_a,signoff,-66.8,-13760,7.2,,,,30324,signoff --only slack routing goals size power bench constrained exceptions --record on T12a: renewed the figures that S27 compared with S21's
S30,2026-12-26,cla_top_a,signoff,,,,,,,30324,signoff --only placement --record on T12a: renewed the cell area (3689.3 um2)
K01,2026-12-26,cla_part+cla_top_a+cla_top_b,ci,,,,,,,,clean-checkout .ci/run of ab4d8cb with an empty HOME: exit 0 in 61 minutes; stage gates pass (top_place -38.9 ps; top_route -83.5 ps and hold -1.9 ps); the final DEF files of the partition and of top A after its ECO round and the routed DEF of top B equal those of the layouts of record
T12t1,2026-12-26,cla_top_a,route,,,,,0,,,trial on T12a with the partition branch's repeaters 70 um apart (21 buffers); registers 262.2 ps behind the partition pins at FF (placement estimates); not adopted
S31,2026-12-26,cla_top_a,signoff,-59.3,-17330,1.2,,,,,slack and electrical only on T12t1 after its ECO round: setup -59.3 ps over 1493 ends; hold met (+1.2 ps); electrical passes
T12t2,2026-12-26,cla_top_a,route,,,,,0,,,trial on T12a with the port hold margin at FF lowered from 25 to 10 ps (171 input port hold buffers against 240); not adopted
S32,2026-12-26,cla_top_a,signoff,-51.5,-27500,-0.8,,,,,slack and electrical only on T12t2 after its ECO round: setup -51.5 ps over 2544 ends (worst the partitions' drn_data into the FIFO macros); hold -0.8 ps at FF on drn_ready into one FIFO macro's write enable; electrical passes
M01,2026-12-26,cla_part,eco,,,,,0,,,route mend probes on the final partition of E06 (67 router violations): the 103 nets of the violations 56; with M6 capacity cut around them global route stopped; the 1006 nets with wire within 0.3 um of a violation 0 in 261 s; wires off track 56; M5 strips over the pin edges 5273; timing-driven global route 41; those nets first 661; critical neighbours kept 41 and 45; probe b2 adopted as the route mend stage (record M01)
M01m,2026-12-26,cla_part,eco,-45.5,-1832.3,2.5,,0,,51823,route mend stage on E06 at commit aa4be92: 1005 nets routed again; no open net and no antenna net; layout tool's extraction; built twice with the same result
S33,2026-12-26,cla_part,signoff,-35.5,-339.2,,,0,,51823,signoff --only routing drc lvs slack electrical on M01m: routing drc (88 windows) and LVS pass and fail only on their open rows; electrical passes; setup -35.5 ps over 50 ends behind read words whose nets the mend lengthened
M01s,2026-12-26,cla_part,eco,,,,,5805,,,trial: a third sizing round on M01m (116 cells resized 312 nets rerouted 31 router violations) and a route mend after it (599 nets) left 5805; not adopted
M01v,2026-12-26,cla_part,vt,-39.1,-898.2,0.5,,0,,51823,Vt pass on M01m with the Vt stage's script at commit 17ddb9b: 371 cells of failing paths to SLVT (94 taken back for hold) then 340 to LVT; SLVT share 24.00%; no wire changed
S34,2026-12-26,cla_part,signoff,-29.0,-201.2,,,,,51823,signoff --only slack electrical on M01v: setup -29.0 ps over 26 ends; electrical passes
M01l,2026-12-26,cla_part,eco,-23.4,-452.7,3.5,,0,,51823,length repair on M01v at commit 680503b: 6 of the 894 nets of failing paths that the mend lengthened by over 5 um routed again within 1.05 times their length before (-39.1 to -23.4 ps); then 35 Vt swaps for hold (ends under 5 ps at FF; +0.5 to +3.5 ps); the partition's final layout
S35,2026-12-26,cla_part,signoff,-12.2,-69.4,-1.0,,,,51823,whole run with --record on the length repair before its hold step (commit 343b118); stopped after 17 checks once superseded: routing and LVS pass; setup -12.2 ps over 15 ends; hold -1.0 ps at FF on two ingress registers behind SLVT hold cells; figures not kept
S36,2026-12-26,cla_part,signoff,-12.2,-69.4,1.8,,0,,51823,whole run with --record on M01l: SIGNOFF OPEN; 26 checks pass; open slack (15 ends) and goals; routing drc (88 windows) and LVS pass; IR 1.09%; power 96.3 mW
P06,2026-12-26,cla_part,port_latency,,,,,,,,port register latency on M01l with the SS extraction of S36: all 1566 within 30 ps of the layout's mean (390.01 ps; worst -24.5 ps) and of the view's (395.00 ps; worst -29.5 ps); the views take the layout tool's extraction now that the route is clean; pass
T13a,2026-12-26,cla_top_a,route,,,,,0,,,tops built at commit aa4be92 on M01m's views (mean 395.0 ps at SS and 250.4 ps at FF); superseded
S41,2026-12-26,cla_top_a,signoff,-58.1,-24600,,,,,,slack and electrical only on T13a after its ECO round: setup -58.1 ps over 2676 ends; min_period -45.5 ps from the partition view; hold met
T13b,2026-12-26,cla_top_b,route,,,,,0,,,as T13a at revision B; superseded
S42,2026-12-26,cla_top_b,signoff,-82.0,-26280,-4.0,,,,,slack and electrical only on T13b after its ECO round: setup -82.0 ps over 2493 ends; hold -4.0 ps at FF in shift on 9 AXI inputs
T14a,2026-12-26,cla_top_a,route,,,,,0,,,tops built at commit 17ddb9b on M01v's views; superseded
S43,2026-12-26,cla_top_a,signoff,-93.6,-8776,,,,,,slack and electrical only on T14a after its ECO round: setup -93.6 ps over 900 ends (drn_ready into a FIFO macro's chip enable); min_period -39.1 ps; hold met
T14b,2026-12-26,cla_top_b,route,,,,,0,,,as T14a at revision B; superseded
S44,2026-12-26,cla_top_b,signoff,-54.7,-22990,,,,,,slack and electrical only on T14b after its ECO round: setup -54.7 ps over 2424 ends; hold met
T15a,2026-12-26,cla_top_a,route,,,,,0,,,tops built at commit 343b118 on the length repair's views before its hold step; superseded
S45,2026-12-26,cla_top_a,signoff,-90.9,-20870,-3.5,,,,,slack and electrical only on T15a after its ECO round: setup -90.9 ps over 2267 ends (drn_ready into the FIFO output clock gate's enable); min_period -23.4 ps; hold -3.5 ps at FF in shift on 10 AXI inputs
T15b,2026-12-26,cla_top_b,route,,,,,0,,,as T15a at revision B; superseded
S46,2026-12-26,cla_top_b,signoff,-64.6,-29050,-4.2,,,,,slack and electrical only on T15b after its ECO round: setup -64.6 ps over 3122 ends; hold -4.2 ps at FF in shift on 12 AXI inputs
T16a,2026-12-26,cla_top_a,route,,,,,0,,,tops built at commit 680503b on the final partition's views (M01l); superseded by T17 once the views read the open extractor again
S37,2026-12-26,cla_top_a,signoff,-73.7,-13050,,,,,,slack and electrical only on T16a after its ECO round: setup -73.7 ps over 1454 ends; min_period -23.4 ps from the partition view; hold met in both modes; electrical passes
T16b,2026-12-26,cla_top_b,route,,,,,0,,,as T16a at revision B; superseded by T17
S38,2026-12-26,cla_top_b,signoff,-81.2,-23710,,,,,,slack and electrical only on T16b after its ECO round: setup -81.2 ps over 2512 ends (drn_ready into the FIFO output clock gate's enable); min_period -23.4 ps; hold met in both modes; electrical passes
P07,2026-12-26,cla_part,port_latency,,,,,,,,port register latency on M01l with the SS extraction of S36 and the views read from the open extractor's parasitics again (commit a07020b): the view's mean 390.10 ps against the layout's 390.01 ps; worst -24.5 ps from the layout's mean and -24.6 ps from the view's; pass
T17a,2026-12-26,cla_top_a,route,,,,,0,,,tops built at commit a07020b on the final partition's views read from the open extractor's parasitics (mean 390.1 ps at SS and 248.7 ps at FF); superseded by T18 (the IR drop at its clk root chain, S49)
S47,2026-12-26,cla_top_a,signoff,-70.9,-45640,,,,,,slack and electrical only on T17a after its ECO round: setup -70.9 ps over 2323 ends (drn_ready into a FIFO macro's chip enable); min_period -12.2 ps from the partition view; hold met in both modes; electrical passes
T17b,2026-12-26,cla_top_b,route,,,,,0,,,as T17a at revision B; superseded by T18
S48,2026-12-26,cla_top_b,signoff,-131.7,-19780,,,,,,slack and electrical only on T17b after its ECO round: setup -131.7 ps over 2455 ends (drn_ready through nine repair buffers into a FIFO macro's chip enable) and -33.6 ps at TT on 2 ends; min_period -12.2 ps; hold met in both modes; electrical passes
S49,2026-12-26,cla_top_a,signoff,-70.9,-45640,,,,,,whole run with --record on T17a; stopped after 15 checks once superseded: ir fails at 1.411% on VDD against 1.4% at clk_tree_delay8841 beside the clk port (the 22 BUFx16f_SL of the clk root chain stacked there); routing lvs power and gatesim pass; figures not kept
T18a,2026-12-26,cla_top_a,route,,,,,0,,28404,tops built at commit 328caa4: the root delay chains wind through a grid of four columns 4 um apart beside their port; on the final partition's views (M01l; 390.1 ps at SS); the layouts of record
S51,2026-12-26,cla_top_a,signoff,-67.4,-11600,4.0,,,,,slack electrical and ir only on T18a after its ECO round: setup -67.4 ps over 1117 ends (worst u_part0 drn_data into a FIFO macro's write data); min_period -12.2 ps; hold met in both modes; IR 1.22% on VDD; electrical passes
T18b,2026-12-26,cla_top_b,route,,,,,0,,25111,as T18a at revision B; the layout of record
S52,2026-12-26,cla_top_b,signoff,-73.8,-9566,1.9,,,,,slack electrical and ir only on T18b after its ECO round: setup -73.8 ps over 1541 ends (drn_ready into a FIFO macro's write enable); min_period -12.2 ps; hold met in both modes; IR 1.08% on VDD; electrical passes
I06,2026-12-26,cla_top_a+cla_top_b,idle_power,,,,,,,,idle ratio on the final netlists of T18 with M01l: A 3.94% and 3.94% at SS 1.65% at TT; B 3.94% and 3.94% at SS 1.69% at TT; limit 15% at SS; partition wires from S36
H06,2026-12-26,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,hand-off views from the final layouts of M01l and T18a and T18b after their ECO rounds; clk insertion at SS 716 to 860 ps (A) and 727 to 877 ps (B); the minimum clk period of the models was not read
F07,2026-12-26,cla_part+cla_top_a,check,-89.2,-46976.4,-15.2,,,,,flat timing over both levels on the outputs of S36 and S53 (T18a): SS setup -89.2 ps (4890 ends; drn_ready into a FIFO macro); hold -15.2 ps at SS (568 ends; AXI registers) and -10.5 ps at FF (898 ends; AXI write data inputs); in shift hold -17.3 ps at SS (361 ends) and -7.8 ps at FF (807 ends)
S53,2026-12-26,cla_top_a,signoff,-67.4,-11600,4.0,,0,,28404,whole run with --record on T18a: SIGNOFF OPEN; 26 checks pass; open slack levels (the partition's S36 is OPEN) goals; drc passes in 459 windows; IR 1.22%; power 431.5 mW
K02,2026-12-26,cla_part+cla_top_a+cla_top_b,ci,,,,,,,,clean-checkout .ci/run of 722ca9c with an empty HOME: exit 0 in 65 minutes; stage gates pass (part_route 103 router violations at the route stage; top_place -51.4 ps; top_route -86.8 ps and hold +8.6 ps); the final DEF files of the partition and of top A after its ECO round and the routed DEF of top B equal those of the layouts of record byte for byte
S54,2026-12-26,cla_top_b,signoff,-73.8,-9566,1.9,,0,,25111,whole run with --record on T18b: SIGNOFF OPEN; 26 checks pass; open slack levels (the partition's S36 is OPEN) goals; drc passes in its windows; IR 1.08%; power 431.1 mW
T19a,2026-12-27,cla_top_a,route,,,,,0,,,top built at commit f5a364d with the register tree rooted in the middle of the band on a trunk shared with the partition branch and the output and skid gates copied to clusters of at most 160 registers (record T19); RTL of 671cb56
T19b,2026-12-27,cla_top_b,route,,,,,0,,,as T19a at revision B
S55,2026-12-27,cla_top_a,signoff,-58.2,-2126,-1.6,,,,,slack and electrical only on T19a after its ECO round: setup -58.2 ps over 157 ends (drn_ready into a FIFO macro's write enable); min_period -12.2 ps; hold -0.5 ps at FF (3 link ends) and -1.6 ps at FF in shift (17 AXI input ends)
S56,2026-12-27,cla_top_b,signoff,-126.0,-4090,-1.0,,,,,slack and electrical only on T19b: setup -126.0 ps over 216 ends (drn_ready into the FIFO macros' chip enables and the output gate copies); TT setup -32.3 ps (2 ends); min_period -12.2 ps; hold -1.0 ps at FF (13 link ends)
T20a,2026-12-27,cla_top_a,route,,,,,0,,,top built at commit 35dc3b0 (RTL: a bypassed word written into its slot and out_free kept as a net) with gate clusters of at most 64 registers
T20b,2026-12-27,cla_top_b,route,,,,,0,,,as T20a at revision B
S57,2026-12-27,cla_top_a,signoff,-77.0,-3220,-1.1,,,,,slack and electrical only on T20a: setup -77.0 ps over 271 ends (drn_ready into the output gate copies' enables at the band's east end; ring state -72.8 ps through nine hold buffers); hold from drn_ready 25 to 45 ps over at FF on every end
S58,2026-12-27,cla_top_b,signoff,-15.7,-310,-4.7,,,,,slack and electrical only on T20b: setup -15.7 ps over 72 ends (drn_data into the FIFO macros); hold -4.7 ps at FF in shift (31 AXI input ends)
T21a,2026-12-27,cla_top_a,route,,,,,0,,,as T20a with the port hold margins at 10 ps at FF and 25 ps at SS (from 25 and 40)
T21b,2026-12-27,cla_top_b,route,,,,,0,,,as T21a at revision B
S59,2026-12-27,cla_top_a,signoff,-75.8,-3078,1.0,,,,,slack and electrical only on T21a: setup -75.8 ps over 447 ends (drn_ready into the output gate copies' enables); hold met
S60,2026-12-27,cla_top_b,signoff,-62.7,-2932,-0.2,,,,,slack and electrical only on T21b: setup -62.7 ps over 143 ends (drn_ready into the output gate copies' enables); hold -0.2 ps at FF (1 link end)
T22a,2026-12-27,cla_top_a,route,,,,,0,,,as T21a with gate clusters of at most 160 registers (commit 154076c)
S61,2026-12-27,cla_top_a,signoff,-31.8,-9427,3.5,,,,,slack and electrical only on T22a: setup -31.8 ps over 1775 ends (drn_ready into the output gate copies; the link data into the partitions on 1754 ends at up to -19.6 ps); hold met
P08,2026-12-27,cla_part,signoff,0.07,0,1.8,,,,51823,slack electrical and clocks only on the clock skew stage after the length repair (commit c33e0ed; record P08): 21 of 80 Vt swaps of clock cells kept; every timing item passes (+0.07 ps at SS); the open list's partition slack row then had no miss under it and was removed
T23a,2026-12-27,cla_top_a,route,,,,,0,,,top built at commit bb34e4d (RTL: the output gate opens on a word on offer and out_free selects the load at the registers) on the views of the clock skew stage (390.2 ps at SS) with the hold trim stage
T23b,2026-12-27,cla_top_b,route,,,,,0,,,as T23a at revision B
S62,2026-12-27,cla_top_a,signoff,-11.6,-1482,-0.5,,,,,slack and electrical only on T23a: setup -11.6 ps over 512 ends (the link data into the partitions on 456 ends); min_period passes; hold -0.5 ps at FF in shift (1 AXI input end)
S63,2026-12-27,cla_top_b,signoff,-23.1,-5898,1.7,,,,,slack and electrical only on T23b: setup -23.1 ps over 1286 ends (drn_ready into the output registers' select on 527 ends; the link data on 716 ends at up to -14.7 ps); hold met
T24a,2026-12-27,cla_top_a,route,,,,,0,,,T23a with a second ECO round before the hold trim; the round changed no cell
T24b,2026-12-27,cla_top_b,route,,,,,0,,,T23b with a second ECO round before the hold trim (22 cells added and 117 resized)
S67,2026-12-27,cla_top_a,signoff,-11.6,-1484,-0.5,,,,,slack and electrical only on T24a: as S62
S68,2026-12-27,cla_top_b,signoff,-19.1,-3962,1.7,,,,,slack and electrical only on T24b: setup -19.1 ps over 1166 ends (drn_data into a FIFO macro first); hold met
T25a,2026-12-27,cla_top_a,route,,,,,0,,,top built at commit ef43e08 with the link data's 4608 held input buffers sized to BUFx6f_ASAP7_75t_L
T25b,2026-12-27,cla_top_b,route,,,,,0,,,as T25a at revision B; its hold trim of T26 was taken back, so this is the layout of S66
S69,2026-12-27,cla_top_a,signoff,-21.0,-4468,-6.6,,,,,slack and electrical only on T25a: setup -21.0 ps over 651 ends (drn_ready into the output registers' select on 484 ends; the link data on 146 ends at up to -8.4 ps); hold -6.6 ps at FF in shift (11 AXI input ends)
S70,2026-12-27,cla_top_b,signoff,-27.5,-378,-0.1,,,,,slack and electrical only on T25b: setup -27.5 ps over 172 ends (drn_ready into queue_count on 2 ends; the output registers' select on 138 ends at up to -4.9 ps; the link data on 9 ends at up to -5.0 ps); hold -0.06 ps at FF in shift (1 link end)
T26a,2026-12-27,cla_top_a,route,,,,,0,,,T25a with the hold trim on the open extractor's parasitics and its setup and hold repair (commit 874ddb8): 14 cells resized; the layout of S65
T26b,2026-12-27,cla_top_b,route,,,,,0,,,T25b with the same trim; its changes were taken back since its own extraction read setup worse (-17.4 to -23.3 ps)
S71,2026-12-27,cla_top_a,signoff,-21.0,-4449,-6.6,,,,,slack only on T26a: setup -21.0 ps over 659 ends (drn_ready into the output registers' select); hold -6.6 ps at FF in shift (11 AXI input ends)
P09,2026-12-27,cla_part,port_latency,,,,,,,,port register latency on the clock skew stage's layout with the SS extraction of S64: the view's mean 390.20 ps against the layout's 390.17 ps; worst -27.52 ps from the layout's mean (a seq register) and -27.55 ps from the view's; pass
S64,2026-12-27,cla_part,signoff,0.07,0,1.8,,0,,51823,whole run with --record on the clock skew stage's layout (P08): SIGNOFF OPEN; 27 checks pass; open goals (die area 41249 um2 against 38300); slack passes (+0.07 ps); IR 1.09%; power 96.3 mW
S65,2026-12-27,cla_top_a,signoff,-21.0,-4449,-6.6,,0,,26194,whole run with --record on T26a: SIGNOFF OPEN; 26 checks pass; open slack (setup -21.0 ps over 659 ends; hold -6.6 ps at FF in shift on 11 AXI input ends) levels (S64 is OPEN on its die area) goals; min_period passes; IR 0.64%; power 432.5 mW
S66,2026-12-27,cla_top_b,signoff,-27.5,-388,-0.1,,0,,25520,whole run with --record on T26b (the layout of T25b): SIGNOFF OPEN; 26 checks pass; open slack (setup -27.5 ps over 173 ends; hold -0.06 ps at FF in shift on one link end) levels goals; IR 0.65%; power 432.5 mW
F08,2026-12-27,cla_part+cla_top_a,check,-36.7,-44798.9,-1.9,,,,,flat timing over both levels on the outputs of S64 and S65 (T26a): SS setup -36.7 ps (4535 ends); hold met at SS (+3.4 ps) and -1.9 ps at FF (9 ends); in shift hold -22.2 ps at SS (4 ends) and -12.8 ps at FF (35 ends); the check now fails on these misses
H07,2026-12-27,cla_part+cla_top_a+cla_top_b,handoff,,,,,,,,hand-off views from the final layouts of S64 and T26a and T26b: clk insertion at SS 741 to 932 ps (A) and 743 to 929 ps (B); the minimum clk period of the models was not read
I07,2026-12-27,cla_part+cla_top_a+cla_top_b,power,,,,,,,,idle power on the final netlists of S64 and T26a and T26b with extracted wires: A 3.95% (SS) and 1.60% (TT) with no layer and with a paused layer; B 3.97% and 1.62%; limit 15% at SS; pass
