run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
flow_bringup,3_5 detailed placement,-36.1,-153.6,20.9,,,9638
first_placement,3_5 detailed placement,-29.9,-575.3,33.0,,,12419
lanes_choice,3_5 detailed placement,14.3,0.0,28.6,,,10913
clock_tree,4 clock trees (memories joined after the tree),35.0,0.0,9.9,,,
clock_tree,4 clock trees (memories on the tree),17.8,0.0,10.0,,,
route_first,5_2 detailed route,,,,9,2116,11730
route_first,5_2 detailed route (memory pin keep-out),25.9,0.0,9.1,6,6,11730
route_first,6 final (memory pairs one site apart),23.8,0.0,7.4,22,0,11730
signoff_first,6 final (sign-off timing only),34.5,0.0,7.5,22,0,11730
signoff_first,6 final (whole sign-off),13.6,0.0,7.9,22,0,11730
signoff_first,6 final (M7 straps at 10.8 um),5.6,0.0,3.0,38,0,
signoff_first,eco (hold to 8 ps),5.6,0.0,10.4,38,0,
signoff_first,eco (partial sign-off after ECO),9.3,0.0,10.0,38,0,
signoff_final,6 final and ECO (whole sign-off),19.0,,9.8,,0,11607
supply_mesh,eco (M8/M9 straps 2 um at 10.8 um),24.4,0.0,10.3,17,0,11631
scan_order,eco (chains grouped by clock gate),14.9,0.0,9.0,159,0,11288
release,eco (outline frozen at 170.10 um; chains by clock gate),17.2,0.0,8.7,146,0,11215
scan_first,eco (chains stitched before the main placement),27.3,0.0,8.4,25,0,11219
nospare,grt (array reads in range; spare stage left out for comparison),3.2,0.0,10.0,126,,
release_1_0,eco (array reads in range; 58 spare groups),17.1,0.0,9.3,198,0,11215
eco1_dont_touch,eco1 (first trial; stopped at the rewiring of a dont_touch spare),,,,,,
eco1_trial,eco1 (scratch folder; 31 nets routed on M2-M4 with the rest held),17.1,0.0,9.3,0,0,11215
eco1,eco1 (make eco1; clean rebuild of ef8063c gave the same DEF),17.1,0.0,9.3,0,0,11215
g1200_1_0_at_833,routed 1.0 database timed at 833 ps (flow timer; no new layout),-90.9,-48349.3,,,,
g1200-a,route (833 ps; synthesis medium effort and leakage price 0.2; pins placed anew),16.0,0.0,8.6,15,0,11461
g1200-b,cts (833 ps; synthesis medium effort and leakage price 0.04; pins placed anew; SLVT 24.2%),12.6,0.0,10.0,,,11443
g1200-c,route (833 ps; synthesis high effort and leakage price 0.2; pins placed anew),16.9,0.0,9.5,27,0,11390
g1200-d,route (833 ps; synthesis high effort and leakage price 0.04; pins placed anew; SLVT 24.5%),18.6,0.0,9.4,13,0,11429
g1200-f,route (833 ps; synthesis high effort and leakage price 0.1; pins placed anew),-13.5,-197.3,9.5,168,0,11475
g1200-p,route (833 ps; 1.0's pins copied; the ECO stage then left -0.2 ps in its own timer),-8.8,-8.8,9.0,1221,0,11499
g1200-r,eco (833 ps; 1.0's pins copied; region for the fill's west port paths; release build),15.1,0.0,9.3,79,0,11391
lp-a,eco (833 ps; write clock gates; 2.0's flow; sign-off power 41.78 mW),11.6,0.0,8.9,49,0,11458
lp-b,eco (833 ps; lp-a and the evaluator's data gate; sign-off power 39.56 mW),12.8,0.0,9.6,71,0,11416
lp-c,eco (833 ps; lp-b and tree cells sized by load; sign-off power 39.44 mW),14.0,0.0,9.7,99,0,11450
lp-d,eco (833 ps; lp-c and the evaluator's operand copies; release build of 2.1; sign-off power 37.23 mW),15.2,0.0,8.8,71,0,11464
gsmall-a,eco (833 ps; 2.1's netlist in the 3.0 outline of 16,315 um2; release build of 3.0; sign-off power 36.77 mW),12.6,0.0,8.8,486,0,11372
gx4-a,global route (833 ps; 4.0 with the line cache region over the cache block; set aside for 1921 congested edges),3.9,0.0,10.0,1921,,13097
gx4-b,global route (833 ps; 4.0 without the line cache region),7.6,0.0,10.0,71,,12834
gx4-c,eco (833 ps; release build of 4.0; sign-off setup +14.3 and power 48.96 mW),12.1,0.0,11.6,71,0,12868
gx5-a,global route (833 ps; 4.0's RTL; split lanes as 4.0, port region from occupancy; no skew limit),10.0,0.0,10.1,61,,
gx5-b,global route (833 ps; 4.0's RTL; split lanes; tree skew limit 40 ps),8.4,0.0,10.1,56,,
gx5-c,global route (833 ps; 4.0's RTL; split lanes; tree skew limit 25 ps),10.8,0.0,10.0,100,,
gx5-d,global route (833 ps; 4.0's RTL; each lane held whole in a band between the cache block and the east pins),6.0,0.0,10.0,136,,
gx5-e,global route (833 ps; 4.0's RTL; lanes whole with the logic between the lanes in their bands; set aside),-0.7,,10.0,102,,
gx5-r,eco (833 ps; release build of 5.0 with split lanes and the 40 ps skew limit; sign-off setup +19.6 and power 48.70 mW),13.1,0.0,8.7,141,0,12702
ar-a,eco (941 ps; 1.0 with the register file's access gated by the synchronized APB reset; sign-off crossings failed),27.3,0.0,9.1,,,
ar-b,eco (941 ps; 1.0 with the start, flag writes and written data gated by the synchronized APB reset; sign-off crossings failed),12.9,0.0,9.8,,,
ar-1.0,eco (941 ps; mended RTL, pins from the table of the first 1.0; sign-off setup +21.0 and power 56.86 mW),13.3,0.0,8.9,115,0,11203
ar-1.1,eco1 (941 ps; ECO 1 on the ar-1.0 database, 29 nets; sign-off setup +21.0),13.3,0.0,8.9,,0,11203
ar-2.0,eco (833 ps; mended RTL; sign-off setup +22.7 and power 65.49 mW),12.9,0.0,9.7,112,0,11351
ar-2.1,eco (833 ps; mended RTL, synthesis for area; sign-off setup +22.3 and power 37.04 mW),15.7,0.0,8.7,65,0,11309
ar-3.0,eco (833 ps; mended RTL; sign-off setup +22.7 and power 36.99 mW),16.8,0.0,8.1,254,0,11367
ar-4.0,eco (833 ps; mended RTL; sign-off setup +24.4 and power 49.16 mW),14.0,0.0,9.2,213,0,12753
ar-5.0,eco (833 ps; mended RTL, irq forced low by the APB reset; sign-off setup +14.0 and power 48.30 mW),14.1,0.0,9.1,126,0,12684
