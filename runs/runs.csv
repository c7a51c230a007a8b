run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,e1627f4,pud_part,synth,,,,,,4690.2,41287,first synthesis of the whole RTL; 4865 flops; 26000 estimated
001,e1627f4,pud_top,synth,,,,,,3354.6,23757,first synthesis with the partition as a black box; 15000 estimated
002,46593ec,pud_part,detail_place,11.3,0.0,not run,not routed,not routed,13716.1,41435,53.0% at the floorplan with scan flops; 97.470 x 146.070 um
003,46593ec,pud_top,detail_place,6.7,0.0,not run,not routed,not routed,67193.8,23912,partitions R0 and MY; spine 22.41 um; row channel 4.07 um
004,95796cc,pud_part,final,1.6,0.0,9.9,0,0,13716.1,44972,routed and sign-off run; failed gatesim (assertion before reset) rtl clocks:slew record; flow with uncommitted back-end scripts
005,cbccd27,pud_top,final,14.9,0.0,8.7,0,0,67193.8,28292,routed on the partition views of run 004; flow timing at SS and FF; no sign-off run yet
006,cbccd27,pud_part,final,14.4,0.0,6.8,0,0,13716.1,44574,own leaf buffer per macro clock pin; sign-off FAIL on ir drop/VDD 0.827%; clock slew now passes
007,90c2fbe,pud_part,final,6.4,0.0,4.4,0,0,13749.6,44477,M5 straps at 2.7 um and untrimmed strap pieces beside the macros; IR drop 0.398%; sign-off passes but for rtl (open)
008,0abe01b,pud_top,final,12.5,0.0,3.4,0,0,67302.6,29246,scan segment after the partitions; bump-fed IR drop 1.114%; sign-off passes but for levels (partition open); flat timing passes
009,04b3476,pud_part,final,15.2,0.0,19.3,0,0,13749.6,48846,frozen outline; register arrays mapped ahead of synth; 15/25 ps repair margins; SIGNOFF PASS
010,04b3476,pud_top,final,8.0,0.0,18.1,0,0,67285.9,31287,spine registers balanced to the partitions (flat skew 31.6 ps worst); SIGNOFF PASS; flat func SS -15.3 ps at slow partition inputs
011,106ce37,pud_top,final,1.2,0.0,18.3,0,0,67285.9,31429,slow partition inputs buffered before global route; sign-off FAIL electrical (8 slews up to 0.344 ns); flat func SS -2.3 ps
012,b08c391,pud_part_eco,final,15.2,0.0,19.6,0,0,13749.6,48935,late change as an ECO on run 009: 123 cells added 34 removed; SIGNOFF PASS
013,12462c3,pud_top,final,7.9,0.0,23.7,0,0,67285.9,31531,closing stage on the extracted routing (7 slew buffers 15 resized 95 hold); every check passes (verdict FAIL on a stale pending row); flat func SS +3.4 ps hold +16.0 ps
014,53d99e1,pud_part_eco,final,15.2,0.0,19.6,0,0,13749.6,48935,late change rebuilt on run 009 (same database as run 012); SIGNOFF PASS
014,53d99e1,pud_top_eco,final,7.9,0.0,23.7,0,0,67285.9,31531,frozen top of run 013 on the patched views; no repair round; SIGNOFF PASS; flat func SS +3.2 ps hold +15.9 ps; targets 9 of 9
015,ca1c0b6,pud_top,signoff,7.9,0.0,23.7,0,0,-,-,make signoff from a clean checkout: partitions PASS; pud_top FAIL drc and lvs because its GDS was streamed without the partition (Makefile wildcard read at start); stopped
016,5fbc578,all,signoff,7.9,0.0,19.3,0,0,-,-,release 1.0: make signoff on the clone of run 015 after the GDS fix; SIGNOFF PASS pud_part pud_top pud_part_eco pud_top_eco; every own check passes on both designs
017,5ec2b95,pud_part,final,,,,0,0,,48846,release 1.0 partition built again at 4 threads; sign-off power 29.608 mW as in release 1.0; logic 7.50 mW (flops 2.72 clock 1.93); 601 flops on the free clock
018,-,pud_part_lp,final,23.8,0.0,,0,0,,48571,first release 1.1 partition from the working tree before 9296ffc (RTL gates; first SRAM tap rule); power 18.689 mW logic 5.54 mW; macros clocked up to 143 ps early; not signed off
019,be8f2a3,pud_part_lp,signoff,17.6,0.0,4.0,0,1,6323.9,45804,release 1.1 partition with its flow; SIGNOFF FAIL (grid and ir: spare gates without supply; routing: 1 M2 marker); logic 5.35 mW total 18.50 mW; goals pass
020,be8f2a3,pud_top_lp,global_route,4.9,0.0,12.0,0,-,4047.9,30275,release 1.1 top on run 019's partition: outline kept (spine 22.410 um at 60.4%); late spine gates re-tapped (68.6 to 25.1 ps); closing stage unfinished at the record
021,4c83a2b,pud_part_lp,signoff,18.1,0.0,4.1,0,0,6323.9,45804,release 1.1 partition from an empty build folder (make signoff-lp); SIGNOFF PASS; logic 5.35 mW total 18.50 mW; router check routed net1773/net3411 again
021,4c83a2b,pud_top_lp,final,20.7,0.0,11.3,0,260,3991.9,29910,release 1.1 top in the release run; closing stage's ECO route hit DRT-1231 on scan_en and ended at 260 router violations in the spine; sign-off running at the record
022,0253443,pud_part_lp,signoff,18.1,0.0,4.1,0,0,6323.9,45804,release 1.1 partition: run 021's stages up to date by content stamp; sign-off again SIGNOFF PASS with run 021's figures
022,0253443,pud_top_lp,signoff,17.5,0.0,11.8,0,264,4051.2,30327,release 1.1 top built again from synthesis; SIGNOFF PASS; logic 5.00 mW total 78.99 mW; flat +17.5 ps SS +7.5 ps FF; closing stage's ECO route leaves 264 router markers that sign-off's routing check does not count
023,0750375,pud_part,final,15.2,0.0,,0,0,6531.4,48846,all three sets built again from an empty build folder on another machine; layout pictures byte for byte those of run 016; flat +3.4 ps before the check's fix
023,0750375,pud_top,final,19.3,0.0,24.4,0,0,4068.9,31531,frozen top built again; run 016's figures; flat func SS +15.2 ps with the budgets counted from sign-off's register (commit 6a3f162)
023,0750375,pud_part_eco,final,15.2,0.0,,0,0,6542.0,48935,ECO partition built again; run 016's figures
023,0750375,pud_top_eco,final,19.3,0.0,24.4,0,0,-,31531,ECO top built again; flat func SS +15.2 ps after the check's fix
023,0750375,pud_part_lp,final,18.1,0.0,,0,0,6323.9,45804,release 1.1 partition built again; run 021's figures
023,0750375,pud_top_lp,final,17.5,0.0,11.8,0,264,4051.2,30327,release 1.1 top built again; run 022's figures and its 264 closing-stage markers; hand-off SDC and top views written again at 6a3f162; flat +17.5 ps
024,64e0bb6,pud_top,bench,,,,,,,,extra bench tb/pud_idle_tb.sv (reset then 300 idle cycles) on the three tops: function checks pass; mutants 29/30 and 17/20 (1.1: 27/30 and 17/20) as before; fails on gold_start set during reset
