run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
synth_depth,voq_slice,synth,,,,,,37321,6791,,enq_fifo_depth.rst
place_1,voq_slice,place,-201.7,-20420.9,18.3,,,41059,5357.4,50.2,voq_slice_place.rst
place_1,voq_classifier,place,50.8,0.0,18.1,,,17448,2706.1,53.9,voq_classifier_place.rst
place_1,voq_writer,place,-111.6,-111.6,34.3,,,15480,2059.6,,voq_writer_place.rst
ci_1,voq_slice,global place,,,,,,,,,ci_place.rst
place_2,voq_slice,place,-2.3,-3.4,12.3,,,37430,5128.3,48.9,voq_slice_place.rst
place_2,voq_writer,detailed place failed,,,,,,,,,voq_writer_place.rst
place_3,voq_slice,place,-4.2,-7.9,18.2,,,37675,5128.9,48.9,voq_slice_place.rst
layout_1,voq_slice,final (routed and GDS),-13.4,-20.6,28.8,0,0,40756,5546.6,53.8,layout_1.rst
layout_1,voq_classifier,global route (floorplan 3) failed GRT-0232,,,,354,,21048,3163.5,39.2,layout_1.rst
layout_1,voq_classifier,clock tree (floorplan 4) with first global route,3.0,0.0,11.1,22,,21556,3207.6,34.0,layout_1.rst
layout_1,voq_writer,clock tree,-20.8,-36.1,-23.2,,,16254,2137.5,,layout_1.rst
layout_1,voq_writer,global route (ports spread) overflow,,,,48169,,,,,layout_1.rst
layout_1,voq_writer,clock tree (ports opposite) failed DPL-0036,,,,,,,,,layout_1.rst
layout_2,voq_classifier,global route (HB cells freed; reroutes keep congestion),-1.2,-1.2,4.8,4,,,,,layout_2.rst
layout_2,voq_classifier,final (routed),4.5,0.0,4.8,,0,21511,3293.5,35.0,layout_2.rst
layout_2,voq_classifier,sign-off (SS and FF),-40.6,-98.0,-6.3,,0,21511,3293.5,35.0,signoff_layout_2.rst
layout_2,voq_writer,global route (8 um west strip),-23.7,-39.1,8.0,0,,,,,layout_2.rst
layout_2,voq_writer,final (routed),-127.1,-990.2,31.3,,0,19321,2466.1,,layout_2.rst
layout_2,voq_writer,sign-off (SS and FF),-138.8,-1281.0,-31.6,,0,19321,2466.1,,signoff_layout_2.rst
layout_3,voq_slice,global route (judging run; unfinished grant skid),8.4,0.0,25.7,0,,39968,5565.5,51.7,layout_3.rst
layout_3,voq_classifier,placement (both scan controls free in the flow SDC),-89.3,-602.9,14.4,,,17465,2755.3,49.2,layout_3.rst
layout_3,voq_classifier,placement,2.8,0.0,14.5,,,17391,2747.9,49.1,layout_3.rst
layout_3,voq_classifier,clock tree (memories on a gate's buffer),0.4,0.0,18.6,,,18693,3031.4,51.7,layout_3.rst
layout_3,voq_classifier,global route,38.2,0.0,18.1,65,,19518,3116.3,52.4,layout_3.rst
layout_3,voq_slice,global route,25.7,0.0,25.8,0,,39983,5569.2,51.7,layout_3.rst
layout_3,voq_writer,global route stopped (EST-0104 after the rebalance inside the step),,,,,,,,,layout_3.rst
layout_3,voq_writer,global route,16.0,0.0,26.2,0,,17250,2317.1,,layout_3.rst
layout_3,voq_slice,detailed route stopped (double-width clock rule),,,,,27976,,,,layout_3.rst
layout_3,voq_classifier,detailed route stopped (double-width clock rule),,,,,17594,,,,layout_3.rst
layout_3,voq_writer,final (routed; views from the partitions' global routes),-6.1,-10.5,26.0,,2,17250,2317.1,,layout_3.rst
layout_4,voq_slice,global route (clean rebuild; stage report at SS on placement estimates),10.3,0.0,25.6,0,,40175,5581.4,51.8,layout_4.rst
layout_4,voq_classifier,global route (clean rebuild; stage report at SS on placement estimates),21.9,0.0,-8.4,54,,19835,3148.2,52.7,layout_4.rst
layout_4,voq_writer,global route (clean rebuild on the partitions' global-route views; stage report at SS on placement estimates),-40.2,-40.2,-7.7,0,,17673,2340.8,,layout_4.rst
layout_4,voq_classifier,final (routed; flow report at SS),-1.9,-1.9,25.3,,0,19835,3148.2,52.7,layout_4.rst
layout_4,voq_classifier,sign-off without simulation and DRC/LVS (setup met at SS; hold at FF),,,-6.3,,0,19835,3148.2,52.7,layout_4.rst
layout_4,voq_slice,detailed route (6 passes; final stage unfinished at the session's end),,,,0,0,40175,5581.4,51.8,layout_4.rst
layout_4,voq_writer,detailed route stopped in pass 27 (not converging; on the partitions' global-route views),,,,0,25,17673,2340.8,,layout_4.rst
layout_4,voq_slice,final (routed; flow report at SS),-19.7,-35.9,25.5,,0,40175,5581.4,51.8,layout_4.rst
layout_5,voq_writer,global route (on the routed partitions' views; stage report at SS),23.7,0.0,-3.1,0,,17373,2311.3,,layout_5.rst
layout_5,voq_writer,final (routed in 6 passes; flow report at SS),-32.9,-40.6,6.6,,0,17373,2311.3,,layout_5.rst
layout_5,voq_classifier,ECO edit session after repair (own extraction; setup SS and hold FF),9.8,,12.0,,,,,,layout_5.rst
layout_5,voq_slice,ECO edit session after repair (own extraction; setup SS and hold FF),5.0,,12.0,,,,,,layout_5.rst
layout_5,voq_writer,ECO edit session after repair (own extraction; setup SS and hold FF),35.1,,12.0,,,,,,layout_5.rst
layout_5,voq_classifier,ECO route (third attempt; own extraction; setup SS and hold FF),11.6,,-25.1,,0,,,,layout_5.rst
layout_5,voq_writer,ECO route (fourth and fifth attempts),,,,,1,,,,layout_5.rst
layout_5,voq_classifier,sign-off slack/clocks/electrical on the ECO database (setup SS; hold FF),20.8,,-25.1,,,,,,layout_5.rst
layout_6,voq_classifier,sign-off routing check on the ECO database of layout_5 (patches dropped),,,,,11379,,,,layout_6.rst
layout_6,voq_classifier,sign-off routing check on the base route (layout_4),,,,,0,,,,layout_6.rst
layout_6,voq_classifier,ECO round 1 with patches kept (own extraction; setup SS and hold FF),9.2,,-26.0,,0,,,,layout_6.rst
layout_6,voq_classifier,sign-off routing check on ECO round 1 (corner spacing),,,,,377,,,,layout_6.rst
layout_6,voq_classifier,ECO round 2 edit session after repair (own extraction; setup SS and hold FF),9.2,,12.0,,,,,,layout_6.rst
layout_6,voq_slice,ECO route third attempt (router markers; fourth attempt unfinished),,,,,15,,,,layout_6.rst
layout_7,voq_slice,ECO route in incremental mode attempt A (router markers after pass 1; 337 nets left unrouted),,,,,41,,,,layout_7.rst
layout_7,voq_slice,ECO route in incremental mode attempts B and C (router markers after pass 1; DRT-1231 in pass 2),,,,,104,,,,layout_7.rst
layout_7,voq_classifier,ECO round 2 route in incremental mode attempt B (router markers after pass 2; stopped in pass 4),,,,,2466,,,,layout_7.rst
layout_8,voq_slice,global route (new layout within the die goal; M2 and M3 adjustments; stage report at SS),23.0,0.0,25.7,0,,40094,5576.2,52.0,layout_8.rst
layout_8,voq_slice,final (routed in 6 passes and 1 h 13 min; flow report at SS),3.4,0.0,25.3,,0,40094,5576.2,52.0,layout_8.rst
layout_8,voq_slice,sign-off on the base route (4 slew misses; setup SS and hold FF),3.4,,4.7,,0,,,,layout_8.rst
layout_8,voq_slice,ECO route in steps and sign-off (setup SS and hold FF),13.5,,12.0,,0,,,52.56,layout_8.rst
layout_8,voq_classifier,ECO round 2 route in steps (4th attempt clean) and sign-off (setup SS and hold FF),15.5,,-11.6,,0,,,53.83,layout_8.rst
layout_9,voq_classifier,ECO round 3 route with clock nets held (third attempt; own extraction; setup SS and hold FF),-99.9,,10.6,,0,,,,layout_9.rst
layout_9,voq_classifier,ECO round 4 route and sign-off (setup SS and hold FF),17.6,,-2.6,,0,13121,,53.3,layout_9.rst
layout_9,voq_classifier,ECO round 5 route (resumed attempt; own extraction; setup SS and hold FF),16.6,,11.7,,0,,,,layout_9.rst
layout_9,voq_writer,final (routed on the new slice's views; flow report at SS),-93.9,-475.6,-7.3,0,2,,2363.8,,layout_9.rst
layout_9,voq_writer,ECO edit session after repair with buffers moved back (own extraction; setup SS and hold FF),10.1,,12.0,,,,,,layout_9.rst
layout_9,voq_writer,ECO route attempt 3 and partial sign-off (setup SS and hold FF),-33.7,,4.7,,7,,,,layout_9.rst
layout_9,flat,flat timing on the top's ECO attempt 3 (setup SS func and hold FF),-33.8,-81.0,4.7,,,,,,layout_9.rst
layout_9,voq_slice,B1 patch route (four attempts; router markers of the last),,,,,4,,,,layout_9.rst
layout_10,voq_writer,ECO round 2 edit after repair (own extraction; setup SS and hold FF; flow SDC),11.3,,12.0,,,,,,layout_10.rst
layout_10,voq_writer,ECO round 2 route attempt 4 and full sign-off (setup SS and hold FF),7.1,,1.5,,0,,2409,,layout_10.rst
layout_10,voq_writer,ECO round 3 (reroute of long nets with slew; sign-off timing reports; setup SS and hold FF),6.7,,-7.1,,,,,,layout_10.rst
layout_10,flat,flat timing on the top's ECO round 2 (setup SS func and hold FF),-30.1,-58.0,-1.1,,,,,,layout_10.rst
layout_10,voq_slice,B1 patch on the signed-off slice (sign-off; setup SS),-38.6,,,,5,,,,layout_10.rst
layout_10,voq_classifier,B1 patch on the signed-off classifier, first edit (sign-off; setup SS and hold FF),,,-17.8,,,,,,layout_10.rst
layout_11,voq_writer,ECO round 2 full sign-off with --record (setup SS and hold FF),7.1,,1.5,,0,,2409,,layout_11.rst
layout_11,voq_writer,reroute of 138 long nets on M6 and M7 (eco4 variant; stopped at step 23 with 404 router markers),,,,,404,,,,layout_11.rst
layout_11,voq_classifier,B1 second edit route attempt 3 (sign-off; setup SS and hold FF),14.0,,10.4,,1,,,,layout_11.rst
layout_11,voq_slice,B1 timing-aware patch route attempt 2 (sign-off timing and routing; setup SS and hold FF),2.6,,12.0,,1,,,,layout_11.rst
layout_11,voq_classifier,B1 second edit route attempt 4 (sign-off; routing check run again alone),14.0,,10.4,,0,,,,layout_11.rst
layout_11,voq_writer,B1 top on the classifier's attempt 4 and layout_10's slice patch (sign-off; setup SS and hold FF),8.1,,1.5,,2,,2409,,layout_11.rst
layout_12,voq_writer,ECO round 3 (111 repeaters) route: 5 attempts to 0 router markers (flow check; setup SS flow SDC and hold FF),-91.5,,0.4,,0,,,,layout_12.rst
layout_12,voq_writer,ECO round 3 sign-off (-j 8 --record; timing reports read; routing check ended by the kernel at 41.1 GB),,,0.4,,,,,,layout_12.rst
layout_12,voq_slice,B1 route attempts 3 to 7 from layout_11's second (each 0 router markers; 1 to 2 new corner markers in the check; attempt 8 ended by the kernel),,,,,1,,,,layout_12.rst
layout_13,voq_classifier,base route (flow report; rebuilt from a clean build folder),5.8,0.0,25.7,0,0,,,,layout_13.rst
layout_13,voq_classifier,ECO round 3 (edit session after route; setup SS and hold FF),15.3,,12.0,,0,,,,layout_13.rst
layout_13,voq_classifier,ECO round 3 sign-off without routing (-j 4): 25 passed; 1 slew pin (0.333 ns) and clock slew 69.3 ps at TT,,,,,,,,,layout_13.rst
layout_13,voq_classifier,ECO round 4 (65 ps clock threshold; edit session after route),18.6,,11.4,,0,,,,layout_13.rst
layout_13,voq_classifier,ECO round 5 (6 repeaters; corner check left out; edit session after route),18.6,,11.4,,0,,,,layout_13.rst
layout_13,voq_classifier,ECO round 5 sign-off without routing (-j 4): 26 passed; drc 1 M3.S.6,,,,,,1,,,,layout_13.rst
layout_13,voq_slice,synth on bb505d3 (mends with per-group scan pointers),,,,,,38126,6984.1,,layout_13.rst
layout_13,voq_slice,CI floorplan check on bb505d3 (placement),,,,,,,,55.15,layout_13.rst
layout_13,voq_slice,global route on bb505d3 (flow report),-4.8,-10.7,14.1,0,,,,,layout_13.rst
layout_13,voq_slice,base route on bb505d3 (ECO edit session's reading at SS and FF; cells from the flow's final report),-4.0,,5.0,,0,,5913,54.2,layout_13.rst
layout_13,voq_slice,ECO on bb505d3 (edit session after route; setup SS and hold FF),4.3,,11.7,,0,,,,layout_13.rst
layout_13,voq_slice,synth on 0fc2432 (shared scan pointer),,,,,,33327,6560.6,,layout_13.rst
layout_13,voq_slice,CI floorplan check on 0fc2432 (placement),,,,,,,,52.95,layout_13.rst
layout_13,voq_slice,global route on 0fc2432 (flow report),-16.3,,,0,,,,,layout_13.rst
layout_13,voq_classifier,ECO round 5 routing check alone (-j 8): 18 markers against held clock nets,,,,,18,,,,layout_13.rst
layout_14,voq_slice,ECO on 0fc2432 (edit session after route; setup SS and hold FF),6.3,,11.4,,0,,,,layout_14.rst
layout_14,voq_slice,ECO sign-off (-j 8): 26 passed; routing 31 markers against held clock nets; drc 11 markers,,,,,31,,,,layout_14.rst
layout_14,voq_slice,mend 1 (31 markers' nets; routing check -j 4: 5 left),6.2,,11.4,,5,,,,layout_14.rst
layout_14,voq_slice,mend 2 (bracket names found; sign-off -j 4: 2 left),6.0,,11.4,,2,,,,layout_14.rst
layout_14,voq_slice,mend 3 (no clock net held): SIGNOFF PASS,1.7,,7.2,,0,33319,5395.8,52.52,layout_14.rst
layout_14,voq_classifier,mend of round 5 through DEF (18 markers' nets),19.3,,11.0,,0,,,,layout_14.rst
layout_14,voq_classifier,mend sign-off: grid 65816 filler supply pins open (no global connection rules after DEF),,,,,0,,,,layout_14.rst
layout_14,voq_classifier,eco_finish with the base route's rules: SIGNOFF PASS,15.7,,11.0,,0,13648,3180.6,53.59,layout_14.rst
layout_14,voq_writer,base route on the new partitions (flow report; worst corner),-67.8,,,0,,,,,layout_14.rst
layout_14,voq_writer,ECO round 1 (edit session after route; setup SS and hold FF),30.9,,-44.0,,0,,,,layout_14.rst
layout_14,voq_writer,ECO round 2 (edit session after route; setup SS and hold FF),33.9,,-19.1,,0,,,,layout_14.rst
layout_14,voq_writer,round 2 sign-off without drc and simulations: hold -19.1 ps FF; 37 slew pins SS; clock slew 193 ps TT; 31 routing markers,33.9,,-19.1,,31,,,,layout_14.rst
layout_14,voq_writer,ECO round 3 (97 repeaters; edit session after route; setup SS and hold FF),27.3,,-25.7,,0,,,,layout_14.rst
layout_14,voq_writer,round 3 sign-off without drc equiv ir and simulations: hold -25.7 ps FF; 3 slew pins SS; clock slew 185.7 ps TT; 67 routing markers,,,-25.7,,67,,,,layout_14.rst
layout_15,voq_slice_b1,B1 patch on the mended slice's A0 database (route attempt 2; sign-off OPEN on 45 rerouted nets against 9),1.7,,7.2,,0,,5395.8,,layout_15.rst
layout_15,voq_classifier_b1,B1 patch on the rebuilt classifier's A0 database (route attempt 4; sign-off: 4 routing and 2 DRC markers at one place),15.8,,10.3,,2,,3180.6,,layout_15.rst
layout_15,voq_writer,ECO round 4 first attempt (ring clock rebuilt; detour pass moved 126 earlier buffers; after route),27.7,,-23.6,,0,,,,layout_15.rst
layout_15,voq_writer,ECO round 4 from round 3 again (after route; 2 slew pins),35.4,,-38.7,,0,,,,layout_15.rst
layout_15,voq_writer,ECO round 5 (7 repeaters; 5 clock repeaters taken out; after route),34.7,,-12.4,,0,,,,layout_15.rst
layout_15,voq_writer,ECO round 6 (hold repair; after route),34.8,,8.9,,0,,,,layout_15.rst
layout_16,voq_slice,base route again (flow report),-33.2,-62.8,26.1,0,0,,,,layout_16.rst
layout_16,voq_slice,ECO round 1 (after route; setup SS and hold FF),-2.7,,11.1,,0,,,,layout_16.rst
layout_16,voq_classifier,ECO round 5 again (after route; setup SS and hold FF),18.8,,11.4,,0,,,,layout_16.rst
layout_16,voq_writer,base route on the partitions' base views (flow report),-74.9,-145.1,-5.3,0,0,,,,layout_16.rst
layout_16,voq_writer,ECO round 5 on base views (after route; 3 slew pins),17.5,,12.0,,0,,,,layout_16.rst
layout_17,voq_slice,threshold stage on ECO round 1 (17 cells; sign-off: 34 routing markers),4.9,,11.1,,34,,,,layout_17.rst
layout_17,voq_slice,mend 1 (sign-off: SIGNOFF PASS),3.9,,10.9,,0,38088,5395.7,52.52,layout_17.rst
layout_17,voq_classifier,ECO round 5 (sign-off: 12 routing markers),17.6,,9.8,,12,,,,layout_17.rst
layout_17,voq_classifier,mend 1 (sign-off: SIGNOFF PASS),14.9,,0.2,,0,20180,3180.6,53.59,layout_17.rst
layout_17,voq_writer,ECO round 5 on the partitions' ECO views (sign-off; 1 slew pin; clock slew and port skew),53.8,,12.0,,35,,,,layout_17.rst
layout_17,voq_writer,clock pin stage and mend 1 (sign-off: SIGNOFF OPEN on the IR tool rows and port register skew),53.9,,2.5,,0,19423,,,layout_17.rst
