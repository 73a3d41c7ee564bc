run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
accum-synth-1,pmon_accum,synthesis (LANES 4),,,,,,2091,15376
top-synth-0,pmon,synthesis (LANES 6; first),,,,,,,48146
accum-synth-2,pmon_accum,synthesis (LANES 6; registers kept),,,,,,3110,22557
top-synth-1,pmon,synthesis (LANES 6; partitions black boxes),,,,,,6675,47628
accum-place-1,pmon_accum,global placement (LANES 4),-382.6,-147555.5,10.0,,,2321,16814
accum-place-2,pmon_accum,global placement (detailed placement failed),-1584.4,-1404261.1,10.2,,,3603,25997
accum-place-3,pmon_accum,detailed placement,-2.6,-4.1,10.2,0,,3564,25260
accum-place-4,pmon_accum,detailed placement,16.4,0.0,10.2,0,,3565,25259
top-place-1,pmon,global placement (rows down the whole margins; 21875 cells beside the partitions),,,,,,,
top-place-2,pmon,global placement (detailed placement failed; 51.8% of tiles overflowed),,,,,,,
top-place-3,pmon,detailed placement,-1.9,-1.9,9.7,0,,7749,50883
top-place-4,pmon,detailed placement (test_mode buffered),-3.6,-5.6,9.9,0,,7749,50870
top-place-5,pmon,detailed placement (routability mode off),-0.1,-0.1,10.2,0,,7712,50544
top-place-6,pmon,detailed placement (make place-top after a new top synthesis),-4.2,-10.7,9.9,0,,7732,50514
top-place-7,pmon,detailed placement (views without clock tree paths; drop at activity 0.1),-4.2,-10.7,9.9,0,,7731,50506
accum-cts-1,pmon_accum,clock tree (LVT buffers; register files on a leaf; stopped),-49.2,,,,,,
accum-cts-2,pmon_accum,clock tree (SLVT buffers; register files on their own leaf buffers),6.8,0.0,13.8,,,3823,28003
accum-route-1,pmon_accum,global route,5.0,0.0,12.0,0,,3835,28136
accum-route-2,pmon_accum,detailed route (extracted at finish),-22.8,-38.3,10.1,0,0,3835,28136
accum-eco-1,pmon_accum,ECO (threshold-voltage swaps; extracted in the ECO session),5.5,0.0,10.1,,525,3835,28136
accum-eco-2,pmon_accum,ECO (extraction in its own session),5.5,0.0,10.1,,,3835,28136
top-cts-1,pmon,clock tree (tree builder alone; stopped at hold repair),,,,,,,
top-cts-2,pmon,clock tree (hand-built partition trunk; balance at the roots),11.4,0.0,9.3,,,8479,58498
top-route-0,pmon,global route (clock nets on M2 to M7; stopped in hold repair),,,-112.2,0,,,
top-route-1,pmon,global route (clock nets on M5 to M7),5.1,0.0,12.0,0,,8648,60754
top-route-2,pmon,detailed route (extracted at finish),-21.8,-195.1,-0.2,0,0,8648,60754
top-eco-1,pmon,ECO (threshold-voltage swaps: 145 on setup paths and 34 slew drivers),0.6,0.0,-0.2,,0,8648,60754
accum-synth-3,pmon_accum,synthesis (LANES 4; top flops without load removed),,,,,,2085,15170
accum-place-5,pmon_accum,detailed placement (LANES 4; 56.43 x 142.56 um),18.4,0.0,10.0,0,,2356,16817
accum-cts-3,pmon_accum,clock tree (leaf balancing with stale parasitics after swaps; spread 41 ps after repair; stopped),,,,,,,
accum-cts-4,pmon_accum,clock tree (gates ICGx2 SLVT; balancing with nets estimated again; tree locked during repair),10.0,0.0,14.7,,,2530,18809
accum-route-3,pmon_accum,global route (clock nets M4 to M6; balancing on the global route estimate stopped with EST-0104),,,,,,,
accum-route-4,pmon_accum,global route,5.0,0.0,12.1,0,,2532,18820
accum-route-5,pmon_accum,detailed route (estimate at the stage),-15.5,-76.6,-14.9,0,0,2532,18820
accum-eco-3,pmon_accum,ECO (extracted; leaf threshold-voltage swaps for the clock),11.2,0.0,10.6,,0,2532,18820
top-place-8,pmon,detailed placement (LANES 4; die 267.46 x 205.74 um; routed partition LEF),0.7,0.0,7.7,0,,7306,48451
top-cts-3,pmon,clock tree (delay buffers of the tree builder taken out where late; leaves balanced; spread 30.1 ps held),11.2,0.0,9.7,,,7915,54754
top-route-3,pmon,global route (clock nets M5 to M7; flat window estimate 112.0 ps),2.5,0.0,12.0,0,,8011,56058
top-route-4,pmon,detailed route (estimate at the stage),12.9,0.0,4.4,0,0,8011,56058
top-eco-2,pmon,ECO (extracted; leaf threshold-voltage swaps; setup swaps),5.6,0.0,-4.3,,0,8011,56058
top-eco-3,pmon,ECO (hold swaps while walking the paths; crashed in get_property),,,,,,,
top-eco-4,pmon,ECO (hold: 256 cells on short paths and into the partitions slowed by threshold voltage),5.6,0.0,-4.3,,0,8011,56058
accum-cts-4,pmon_accum,clock tree (leaves balanced on each sink's active edge; second pass raised the target; spread 27.3 ps),9.8,0.0,14.9,,,2527,18769
accum-eco-4,pmon_accum,ECO (extracted; partition spread 29.8 ps and boundary 18.1 ps from the pin: fail),6.3,0.0,8.2,0,0,2529,18790
accum-cts-5,pmon_accum,clock tree (active edges; leaves rebalanced to a fixed target after legalization; spread 17.4 ps),10.1,0.0,15.0,,,2535,18814
accum-eco-5,pmon_accum,ECO (extracted; leaves to the median by threshold voltage; spread 24.5 ps and boundary 8.1 ps from the pin),8.0,0.0,8.4,0,0,2536,18826
accum-eco-6,pmon_accum,ECO with 2 clock delay buffers and incremental routing (DRT-1231 then 177 router violations; not kept),8.0,0.0,8.4,,177,,
top-place-9,pmon,detailed placement (chains end on the nearest flop with a synchronous reset),0.9,0.0,7.7,0,,7305,48447
top-cts-4,pmon,clock tree (leaves balanced on each sink's active edge; spread 37.8 ps; window estimate 86.3 ps at placement),11.4,0.0,9.8,,,7905,54606
top-route-5,pmon,global route (window estimate 99.0 ps; partition clk pins 6.3 ps apart),6.0,0.0,12.0,0,,7994,55811
top-route-6,pmon,detailed route (window 95.5 ps extracted at the level; partition clk pins 6.2 ps apart),20.0,0.0,9.3,0,0,7994,55811
top-eco-5,pmon,ECO (threshold-voltage swaps; hold slowing leaves the clock tree alone; superseded by top-eco-6),6.1,0.0,-4.2,,0,7994,55811
top-eco-6,pmon,ECO (partition clk pins 6.6 to 0.7 ps by threshold voltage of the arm and leaf buffers; leaves; setup and hold swaps),8.0,0.0,-2.4,,0,7994,55811
top-eco-7,pmon,routed hold ECO (94 buffers and delay cells before the endpoints short of hold at FF; 188 nets routed again; sign-off PASS; flat window 110.0 ps),7.9,0.0,3.2,,0,8001,55905
top-eco-8,pmon,routed ECO from top-eco-7 (partition trunk of inverters; top leaves towards a lower target; 229 hold cells; 265 router violations after two DRT-1231 retries; flat window 96.8 ps; not used),8.5,0.0,3.0,,265,,
clean-1,pmon_accum,make signoff from an empty build folder (identical to accum-eco-5),8.0,0.0,8.4,0,0,2536,18826
clean-1,pmon,make signoff from an empty build folder (trunk of inverters in the ECO; 147 hold cells; flat window 94.8 ps),7.6,0.0,3.2,,0,8003,55958
hold-count-1,pmon_accum,clock tree and global route run again from the rebuilt placement with the hold lists logged by the flow (1707 and 14 hold cells; same database as the baseline),5.2,0.0,12.4,0,,2536,18826
hold-count-1,pmon,global route run again from the rebuilt clock tree database with the hold list logged by the flow (1206 hold cells where RSZ-0032 reports 1119; same database as the baseline),6.0,0.0,12.0,0,,7994,55811
accum-pin-1,pmon_accum,clock tree stage with the pin clock in the constraints (20 ps transition; falling edge 4 ps late) and the root delay target counted from the pin; sinks 157.8 to 181.7 ps late (spread 23.9 ps) with 22 leaves driving both edges; not used,9.9,0.0,14.9,,,2526,18632
accum-pin-2,pmon_accum,clock tree stage in a session of its own with falling-edge twins of the mixed leaves on their own input nets; balancing target raised to 191.1 ps and spread 27.3 ps; not used,,,,,,,
accum-pin-3,pmon_accum,clock tree stage in a session of its own with the twins one buffer higher up; leaves at 203 to 221 ps before balancing (30 ps later); not used,,,,,,,
accum-pin-4,pmon_accum,routed and finished with the twins on a branch of their own (8 threads; 20 ps transition in the constraints); spread from the pin 22.3 ps; into the flow,9.8,0.0,10.7,0,0,,
clean-2,pmon_accum,make signoff from an empty build folder (partition closed against the trunk's clock at its pin; falling-edge twins on a branch of their own; spread from the pin 13.4 ps),8.4,0.0,10.1,0,0,2534,18824
clean-2,pmon,make signoff from an empty build folder and the top rebuilt from its ECO route stage with hold at SS (320 hold cells); flat window 114.4 ps and flat hold -0.7 ps at FF not met,6.6,0.0,3.1,,0,8055,56704
trunk-1,pmon,top from its global route stage on a copy of run clean-2's build folder with the partitions' trunk on planned guides (5 threads; commit a1f656d); flat window 82.4 ps; flat setup -4.5 ps at SS and flat hold -3.7 ps at FF not met; not used,-4.5,-4.5,-3.7,0,0,,
clean-3,pmon_accum,make signoff from an empty build folder at commit a1f656d; the same partition as run clean-2,8.4,0.0,10.1,0,0,2534,18824
clean-3,pmon,make signoff from an empty build folder at commit a1f656d to the top's routed ECO and again at 6d553ab in the same folder from the top's ECO stage; trunk on planned guides; flat window 82.4 ps; flat falling-edge offset at FF under its bound at two partition copies,0.6,0.0,2.9,,0,8036,56390
clean-4,pmon_accum,make signoff from an empty build folder at commit 66e437a (register bridge and hold mends in the top's RTL); the same partition as run clean-3,8.4,0.0,10.1,0,0,2534,18824
clean-4,pmon,global route at 66e437a: GRT-0116 with 27 overflows in the north-west corner (clock tree stage setup -20.6 ps); stopped,-20.6,-20.6,9.7,27,,,
clean-4,pmon,detailed route at f136308 with a 22% global route reserve (global route without overflow; stage setup +5.4 ps; hold +12.0 ps); 279 router violations after 17 passes; stopped,5.4,0.0,12.0,0,279,8160,57940
clean-4,pmon,global route at 69bef40 with the 25% reserve and congestion allowed (27 overflows); hold repair stalled in the congested router; not finished,4.0,,,27,,,
corner-pad-1,pmon,global route on a copy of run clean-4's placed top with the north-west corner's hold buffers padded (the stages of 7aacccc); no overflow at the 25% reserve; detailed route not finished,5.0,0.0,11.3,0,,8160.6,57935
corner-pad-1,pmon,detailed route of the same copy: 1049 router violations after eight passes; every one in the north-west corner; stopped,,,,0,1049,,
clean-5,pmon,make signoff from an empty build folder at commit fe146b5 (corner padding); partition and top as runs clean-4 and corner-pad-1; stopped in the top's detailed route,,,,,,,
west-reserve-1,pmon,global route on a copy of run clean-5's floorplan with the strip's west end kept free during global placement (the stages of dfa4b64); no overflow,5.1,0.0,12.0,0,,8207.1,58445
clean-6,pmon,make signoff from an empty build folder at commit dfa4b64: global route without overflow; detailed route 0 violations after seven passes; ECO route 330 violations; finish setup -1.9 ps; clock insertion 731.5 ps flat and window 194.9 ps; flat timing fails; not signed off,-1.9,-1.9,5.7,0,330,,267157
clean-7,pmon,make signoff in a copy of run clean-6's build folder at commit 81edf16 (root balance of the clock tree): top rebuilt from its clock tree stage; partition pins at 182.1 ps after the tree; global route without overflow,5.0,0.0,12.0,0,,8105.3,57139
clean-7,pmon,detailed route of the same run: 0 violations after seven passes,22.2,0.0,5.8,,0,,
eco-retry-1,pmon,ECO route of commit dadcaa6 on a copy of run clean-6's ECO database (five threads): second attempt started from 0 violations; 138 after two passes when a second pin without access point stopped it; ended,,,,,138,,
clean-7,pmon,make signoff restarted in the same folder at commit dadcaa6 from the top's ECO route: 5 cells inserted; routed in the second attempt to 0 violations; flat timing and clock checks pass; sign-off of the top fails on one slew load at SS and two clock pins at TT,8.7,0.0,3.1,,0,8105.2,269113
clean-7,pmon,make signoff restarted in the same folder at commit 32ad1d4 from the top's ECO route: 2 clock sinks moved to a nearer leaf; 25 cells inserted; 0 violations; finish stage hold -8.9 ps at u_accum1/scan_in[1] behind a slew repeater; stopped after the finish stage,9.5,0.0,-8.9,,0,,268954
clean-7,pmon,make signoff restarted in the same folder at commit 7511d44 from the top's ECO route: 20 cells inserted; 0 violations; flat timing and clock checks pass (window 95.9 ps); sign-off of the top fails only its record (wire length 2.1% under run clean-3's); four-state run on the final netlists fails; not signed off,9.5,0.0,3.3,,0,8109.1,268993
clean-8,pmon_accum,make signoff from an empty build folder at commit b09b922 (window count reset mend); netlist and DEF identical to run clean-7's,8.4,0.0,10.1,0,0,2534,18824
clean-8,pmon,clock tree stage of the same run: top sinks 336.4 to 402.1 ps (spread 65.7 ps) and partition pins at 207 ps after a third root balance buffer went in front of the partitions; global route without overflow; stopped in detailed route,5.1,0.0,12.0,0,,8006.3,56146
clean-9,pmon,make signoff in a copy of run clean-8's build folder at commit b8c984b (far clock sinks moved and root buffers given back at the clock tree stage): top rebuilt from its clock tree stage; top sinks 314.5 to 350.5 ps (spread 36.0 ps); partition pins at 182.0 ps; global route without overflow,5.0,0.0,12.0,0,,7988.8,55913
clean-9,pmon,detailed route of the same run: 0 violations; ECO route 356 cells (350 hold) and 0 violations; finish hold -5.7 ps at FF on the hops into the partitions; sign-off of the top fails slack and one slew pin; flat window 108.0 ps; flat hold -10.9 ps at FF; not signed off,9.1,0.0,-5.7,,0,8010.5,269113
clean-10,pmon,make signoff in a copy of run clean-8's build folder at commit 141d1ae (one more leaf pass that may add delay buffers): top rebuilt from its clock tree stage; top sinks 327.2 to 358.4 ps; detailed route 0 violations; ECO route 287 cells and 0 violations; finish hold -1.7 ps at FF; flat window 104.9 ps; flat hold -7.5 ps at FF; not signed off,6.8,0.0,-1.7,0,0,,268109
clean-11,pmon_accum,make signoff from an empty build folder at commit 18d2799 (partition built first by make gds-accum views-accum in the same folder); SIGNOFF PASS; partition as run clean-8,8.4,0.0,10.1,0,0,2534,18824
clean-11,pmon,same run: top up to its detailed route as run clean-10 (0 violations); trunk sized for the pins' arrival left them at 189.2 to 191.3 ps against 181.4 ps; ECO route 195 cells and 0 violations; finish setup +7.0 ps and hold +2.6 ps at FF; sign-off of the top passes slack and slew and fails only on two pending rows with nothing left to cover; flat hold -1.9 ps at FF (15 endpoints); flat window 103.0 ps; four-state run on the final netlists passes; not signed off,7.0,0.0,2.6,0,0,8054.3,56724
clean-12,pmon,make signoff at commit e171801 in a copy of run clean-11's build folder: top rebuilt from its ECO stage; two root buffers slowed by threshold voltage move the top's sinks 15.5 ps later; ECO route 130 cells and 0 violations; SIGNOFF PASS at both levels; flat window 89.2 ps; flat hold -2.2 ps at FF (13 endpoints); not signed off,8.1,0.0,3.7,0,0,8050,56659
