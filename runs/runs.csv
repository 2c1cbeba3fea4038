level,run,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,date
alkes_slice,place-1,detailed placement,-181.4,-190.4,,,,,2026-12-23
alkes_slice,place-2,detailed placement,-9.6,-9.6,-1.4,,,3566,2026-12-23
alkes_mms,grt-1,global route,,,,0,,,2026-12-23
alkes_mms,grt-2,global route,-8.2,-22.7,-216,28813,,,2026-12-23
alkes_slice,place-3,detailed placement,-35.8,-65.4,-2.2,,,3598,2026-12-23
alkes_mms,grt-3,global route,-30.4,-158.9,-215.8,0,,,2026-12-23
alkes_slice,cts-1,clock tree,1.8,0,10.0,,,,2026-12-23
alkes_slice,cts-2,clock tree,2.4,0,10.0,,,3819,2026-12-23
alkes_slice,route-1,GDS,18.7,0,0.5,0,0,3833,2026-12-23
alkes_mms,grt-4,global route,-51.3,-1285.7,-216.3,0,,,2026-12-23
alkes_mms,grt-5,global route,-38.5,-372.7,-32.6,0,,,2026-12-23
alkes_slice,route-2,GDS and sign-off,17.3,0,3.7,0,0,3693,2026-12-23
alkes_slice,route-3,GDS,22.4,0,4.0,0,0,3710,2026-12-24
alkes_slice,route-4,GDS,2.4,0,4.0,0,1,3714,2026-12-24
alkes_slice,route-5,GDS and slew ECO,19.5,0,3.5,0,0,3698,2026-12-24
alkes_mms,grt-6,global route,-95.0,-867.4,0.3,0,,,2026-12-23
alkes_mms,cts-1,clock tree,0.3,0.0,15.0,,,,2026-12-23
alkes_mms,route-1,global route (stopped: not converged),,,,,,,2026-12-24
alkes_mms,cts-t2,clock tree,0.4,0.0,15.0,,,,2026-12-24
alkes_mms,route-3,global route,-255.9,-3474.4,-86.6,85,,,2026-12-24
alkes_mms,route-3-drt,detailed route first pass (stopped),,,,,12031,,2026-12-24
alkes_mms,final-1,GDS without detailed route,-255.9,-3474.4,-86.6,85,,,2026-12-24
alkes_slice,route-6,GDS and sign-off (SIGNOFF PASS),12.7,0,4.0,0,0,3700,2026-12-24
alkes_mms,cts-2,clock tree with repair (placement parasitics),0.1,0.0,-54.8,,,,2026-12-24
alkes_mms,grt-7,global route on cts-2 (repair stopped),-149.0,,-307.6,536,,,2026-12-24
alkes_mms,cts-3,clock tree with repair (placement parasitics),0.1,0.0,15.0,,,,2026-12-24
alkes_mms,grt-8,global route on cts-3 (repair stopped at -224.1 setup and -168.8 hold),-245.5,,-189.9,344,,,2026-12-24
alkes_mms,cts-4,clock tree with repair (placement parasitics),0.1,0.0,6.6,,,,2026-12-24
alkes_mms,route-5,GDS and sign-off (SIGNOFF FAIL; misses in signoff/pending),-66.1,-606.4,-93.3,440,507,,2026-12-24
alkes_mms,cts-6,clock tree with repair (placement parasitics) on the c92cf36 floorplan,-4.5,-11.1,-0.1,,,,2026-12-24
alkes_mms,grt-9,global route on cts-6 (no repair; overflow at bank 2's fence and the west pins),-300.5,,-60.8,2323,,,2026-12-24
alkes_mms,cts-7,clock tree with func and test-mode repair (placement parasitics),0.2,,15.0,,,,2026-12-24
alkes_mms,grt-10,global route on cts-7 (no repair; overflow at bank 2's west edge),-93.8,,-51.4,211,,,2026-12-24
alkes_mms,route-7,GDS and sign-off (SIGNOFF FAIL; stale pending rows only),-90.7,-3555.0,-58.0,211,0,5498.8,2026-12-24
alkes_mms,eco-1,ECO on route-7 (router stalled at 384 violations; not signed off),-3039.0,-180304.6,-21.9,,384,,2026-12-24
alkes_mms,cts-8,clock tree with fences released after global placement,0.7,,15.0,,,,2026-12-24
alkes_mms,grt-11,global route on cts-8 (no repair; no overflow),-54.9,,-31.3,0,,,2026-12-24
alkes_mms,route-8,GDS (M9 12 um; slack clocks electrical ir checked alone),-43.5,-235.1,-33.6,0,0,,2026-12-25
alkes_mms,eco-2,timing ECO on route-8 and second routing pass; sign-off (SIGNOFF OPEN),-246.5,-6228.0,-18.3,,0,5648.9,2026-12-25
alkes_mms,eco-3,timing ECO on route-8 with delay cells for hold only and every net routed again; sign-off (SIGNOFF OPEN),-67.6,-922.4,-13.1,,0,5650.2,2026-12-25
alkes_mms,ir-trial-m7,"IR only, on eco-3's database with M7 pairs centred on the slices: VDD 1.79%, VSS 1.85% at 0.096 um (2.05%, 2.10% at 0.384 um)",,,,,,,2026-12-25
alkes_slice,route-6 (make signoff),"route-6 built again from a clean checkout by make signoff at 317ae17, router counts pass for pass the same; sign-off PASS",12.7,,4.0,,0,3700.3,2026-12-25
alkes_mms,cts-9,"clock tree on the centred M7 grid (make signoff at 317ae17), placement estimate",0.7,,15.0,,,,2026-12-25
alkes_mms,grt-12,"global route on cts-9 (no repair; no overflow)",-90.3,,-36.0,0,,,2026-12-25
alkes_mms,route-9,"GDS (make signoff at 317ae17); on sign-off's extraction, hold -30.3 ps in func and -83.0 ps in shift and capture at FF",-106.7,-882.6,-83.0,0,0,,2026-12-25
alkes_mms,eco-5,"timing ECO on route-9 with 50/30 ps margins and the first clock balancing (make signoff at 317ae17); sign-off FAIL (hold buffers and one split clock net without wire in the ECO's timing)",-1959.5,-201200,-797.3,,1,6070.8,2026-12-25
alkes_mms,eco-6,"timing ECO on route-9 with eco-3's settings and slew repair with the test pins free (commit a716443); sign-off of slack, clocks, electrical, ir and routing only: ir and routing met",-121.7,-3706.3,-30.7,,0,,2026-12-25
alkes_mms,cts-10a,"route-9's placement, a buffer per slice pin and the tree balanced after synthesis; global route with the clock on M4 to M7: block clock 497.4-641.5 ps at SS (runs/alkes_mms/clock_closure.rst)",-85.1,,-87.5,0,,,2026-12-25
alkes_mms,cts-10b,"cts-10a's tree, clock routed on M5 to M7: block clock 491.6-597.1 ps at SS, 321.2-419.9 ps at FF",-62.7,,-33.1,0,,,2026-12-25
alkes_mms,cts-10c,"BUFx24 node repeaters, tree roots moved next to their gates: block clock 467.9-593.5 ps at SS (skew 125.6 ps) on the global route",-68.8,,-31.7,0,,,2026-12-25
alkes_mms,cts-10d,"clock gates at their registers' centre, roots left in place (the flow's tree from 06f520e): block clock 483.2-568.1 ps at SS, 326.3-393.6 ps at FF on the global route",-30.5,,-14.1,0,,,2026-12-25
alkes_mms,cts-10e,"cts-10d with the tree builder's buffers 80 um apart: block clock 469.4-571.7 ps at SS (skew 102.3 ps) on the global route",-30.5,,-7.9,0,,,2026-12-25
alkes_mms,route-10d,"cts-10d routed to GDS (no router violation); sign-off's slack, clocks and electrical only: clk port skew met, clock slew 142.1 ps at TT on 24 pins, 23 slew pins at SS (worst the word gate's enable, 545 ps); make clock-report PASS, 573.0/80.0 ps at SS and 399.9/69.8 ps at FF",-26.9,-694.5,-35.2,0,0,,2026-12-25
alkes_mms,eco-7,"trial of the ECO that times new and changed nets on a placement estimate, on route-9 (commit 06f520e's eco.tcl): repaired to +10.8 ps of setup and +15.0 ps of hold in its own reading; stopped in detailed routing to free the cores",10.8,,15.0,,,,2026-12-25
alkes_mms,route-10,"make signoff at 2aa2462 (top restarted there; slice from its first start at 06f520e): GDS, no router violation; global route setup -36.8 ps, hold -12.5 ps, no overflow; on sign-off's extraction before the ECO, hold -13.0 ps in func and -45.8 ps in shift and capture at FF",-18.1,-383.8,-45.8,0,0,,2026-12-25
alkes_mms,eco-8,"timing ECO of make signoff at 2aa2462 on route-10, 711 cells added: repaired to +10.4/+15.0 ps in its own reading, routed to -26.0 ps of setup (11 endpoints) with hold met in every mode; make clock-report PASS (583.2/98.6 ps at SS, 408.3/78.1 ps at FF)",-26.0,-209.8,1.0,,0,,2026-12-25
alkes_mms,route-11a,"top at b8d75fc (lookup answers registered at the merge) on the slice of make signoff at 2aa2462, 8 threads, route-10's tree settings: after the tree 456.6-547.2 ps at SS (skew 90.6 ps, 29 balancing buffers), TT clock slew estimate 144.3 ps with 116 register clock pins over 50 ps; global route before repair: setup -23.1 ps, hold -34.3 ps, no overflow; routed, then stopped in the final step to free the cores",-23.1,,-34.3,0,,,2026-12-25
alkes_mms,cts-11a,"tree of route-11a's placement, every leaf buffer at its registers' centre and leaf nets over 40 um split by copies of their buffers (568 moved, 134 copies): latest leaf 582.2 ps before balancing, balanced to 495.6-575.5 ps with 415 buffers and the slice pins 39 ps later; stopped",,,,,,,2026-12-25
alkes_mms,cts-11b,"as cts-11a for leaf buffers over 45 um from a register only (21 moved, 43 copies): latest leaf still 582.0 ps, the copies' sibling leaves 25 ps later; 349 balancing buffers; stopped",,,,,,,2026-12-25
alkes_mms,cts-11c,"as cts-11b with parts of 70 um (23 copies): 338 balancing buffers, the same window; stopped",,,,,,,2026-12-25
alkes_mms,cts-11d,"leaf buffers over 45 um from a register moved to their registers' centre, no copies (21 moved): 456.6-547.2 ps at SS (skew 90.6 ps), 27 balancing buffers; TT clock slew estimate 144.6 ps with 97 pins over 50 ps (one leaf held the lookup merge and column bank 3, 167 um apart)",0.7,,15.0,,,,2026-12-25
alkes_mms,cts-11e,"cts-11d with registers clustered 20 at a time within 25 um: 456.6-536.4 ps at SS (skew 79.8 ps), 7 balancing buffers; TT clock slew estimate 70.0 ps with 4 pins over 50 ps; kept (commit 6d72d0b)",14.4,,15.0,,,,2026-12-25
alkes_mms,route-11,"make signoff at 6d72d0b (slice started at b8d75fc): GDS, no router violation; tree cts-11e; global route setup -7.0 ps, hold -39.5 ps before repair, no overflow; on sign-off's extraction before the ECO, setup +2.3 ps at SS, hold -35.4 ps in func and -34.5 ps in capture at FF",2.3,,-35.4,0,0,,2026-12-25
alkes_mms,eco-9,"timing ECO of make signoff at 6d72d0b on route-11, 1,213 cells added, 6 leaf nets split: repaired to +14.9/+15.0 ps in its own reading, routed to -3.9 ps of setup (1 endpoint, core_active to the ingress serial counter), hold +3.3 ps; clock slew met (58.1 ps at TT); make clock-report FAIL (585.6/111.9 ps at SS, 413.2/94.1 ps at FF); flat timing -75.3 ps on the broadcast to slice 6 (794 ps edge at its pins); signoff FAIL, 25 pass (clocks on its stale row alone)",-3.9,-3.9,3.3,,0,5490.9,2026-12-25
alkes_mms,eco-10,"second ECO pass on eco-9 with the slice views' 80 ps input limit: first start stopped on a duplicate buffer name; second added 3,887 cells (3,790 buffers on 1,449 nets over the limit), repaired to +13.0/+15.0 ps in its own reading, routed to -2,179.6 ps of setup (343 endpoints) and -32.3 ps of hold in its own reading; discarded, cause not traced",-2179.6,-383981.6,-32.3,,,,2026-12-25
alkes_mms,grt-12a,"placement of cd509b6's flow (slice views' 80 ps input limit from placement on), its tree and global route: block at 460.5-562.7 ps (102.3 ps) at SS and 309.1-399.0 ps (89.9 ps) at FF, nominal; no slice input pin over 80 ps (worst 73.7 ps); stopped at the global route",-31.5,,20.7,0,,,2026-12-25
alkes_mms,grt-12b,"grt-12a's placement with the tree balanced again on the global route's wires (80 buffers added, 1 taken out): 477.9-560.3 ps (82.4 ps) at SS and 323.3-395.0 ps (71.7 ps) at FF, nominal; derated insertion 599.7 ps at SS on the estimate; kept",-18.4,,-13.4,0,,,2026-12-25
alkes_mms,route-12b,"grt-12b detailed-routed (5 threads), no router violation; block at 468.7-573.9 ps (105.1 ps) at SS, nominal, on the flow's own extraction (make top-clock-report, corrected to read its extraction), against 111.3 ps for route-11 on the same reading; column banks 0 and 1, the distributor and the ingress unit 13 to 21 ps earlier than on the global route's estimate, the decision unit's held registers and the slices 8 to 16 ps later",,,,,0,,2026-12-25
alkes_mms,eco-11b,"timing ECO on route-12b with the ECO's clock balancing on (ECO_CLOCK_BALANCE=1), 3 threads: 7 leaf nets split; the balancing moved 15 of the decision unit's held-register leaves above their clock gate's root buffer, which made them later, and added 591 buffers, the block at 533.7-625.6 ps at SS without derates (above the 595 ps insertion limit); stopped before routing",,,,,,,2026-12-25
alkes_mms,route-12,"make signoff at a302bf1 (clean checkout, empty build folder): GDS, no router violation; the tree and the balancing on the global route repeat grt-12b (setup -18.4 ps, hold -13.4 ps at the global route); on sign-off's extraction before the ECO, setup +15.9 ps at SS; no slice input pin over the views' 80 ps limit",15.9,,,0,0,,2026-12-26
alkes_mms,eco-11,"timing ECO of make signoff at a302bf1 on route-12: 7 leaf nets split, 1,062 cells added, repaired to +10.6/+15.0 ps in its own reading, every net routed again; sign-off: setup -28.4 ps (11 endpoints), hold -32.7 ps at FF (218), output hold -12.6 ps in shift and capture, port skew of clk 53.1 ps at SS, 3 slew pins; clock report: insertion 629.4 ps and skew 163.2 ps at SS, 145.8 ps at FF, the splits' copies having delayed the decision unit's held gate by 38 ps; SIGNOFF FAIL (24 pass)",-28.4,-132.2,-32.7,,0,5725.7,2026-12-26
alkes_mms,eco-12a,"timing ECO on route-12 (make signoff at a302bf1) without leaf splits (ECO_CLOCK_SPLIT_LIMIT=1000, commit f1607d5, 4 threads): 658 cells added, every net routed again, no router marker; sign-off (parasitics, slack, clocks, electrical only): setup and hold met in every mode, port skew met, clock slew 69.1 ps at TT on 4 pins (u_distributor.receiving[4]), 2 slew pins at SS (place22434/A 350.6 ps); clock report: insertion 571.6 ps and skew 109.5 ps at SS, 411.2 ps and 98.8 ps at FF; kept as the ECO's default (no split)",,,,,0,,2026-12-26
alkes_mms,eco-12b,"as eco-12a with leaf nets split above 61 ps at SS (4 split): held gate still delayed; setup -25.2 ps, hold -32.6 ps at FF (286 endpoints), port skew 58.0 ps at SS; clock report insertion 626.9 ps and skew 158.7 ps at SS; discarded",-25.2,,-32.6,,0,,2026-12-26
alkes_mms,grt-13a,"tree and global route of commit 2131068's flow in development on route-12's placement (8 threads): 13 registers and 2 clock gates moved to a nearer leaf buffer, balancing window on the global route narrowed to 60 ps; the held_clk branches 33 ps beyond the window, 980 buffers added; top clock report at global route: insertion 634.7 ps, skew 165.4 ps at SS (nominal 92.4 ps); discarded",-41.0,,-54.0,0,,,2026-12-26
alkes_mms,grt-13b,"as grt-13a with the window at 80 ps: 670 buffers added; insertion 610.8 ps, skew 149.2 ps at SS (nominal 81.9 ps), FF nominal 58.4 ps; discarded (clock gates not moved since)",-8.4,,-24.5,0,,,2026-12-26
alkes_mms,grt-13c,"registers alone moved (13), clock gates left, window 80 ps (4 threads): 42 buffers added; insertion 585.8 ps, skew 146.1 ps at SS (nominal 76.3 ps), 412.7 and 117.3 ps at FF (nominal 69.1 ps); kept as the flow's setting (commit 2131068)",-8.1,,-7.2,0,,,2026-12-26
alkes_mms,grt-13d,"as grt-13c, registers moved only to leaf buffers within 22.5 um (11): 83 buffers added; insertion 604.2 ps, skew 155.3 ps at SS (nominal 84.0 ps), FF nominal 77.4 ps; discarded",-12.3,,-11.9,0,,,2026-12-26
alkes_mms,eco-12c,"timing ECO on route-12 (make signoff at a302bf1) with commit 2131068's ECO (slew repaired with a 30% margin, no leaf splits; 6 threads): 301 slew misses found against 91 at 20%, 908 cells added, every net routed again; sign-off (parasitics, slack, clocks, electrical only): setup +5.6 ps at SS, hold +10.3 ps at FF, every mode met; slew and capacitance met on every pin; clock slew 66.5 ps at TT on 4 pins (route-12's tree, u_distributor.receiving[4]); port skew met; no router marker",5.6,,10.3,,0,,2026-12-26
alkes_mms,grt-13e,"global route of grt-13c's tree again (4 threads) with a trial step in the balancing on the global route (not committed): a late branch below a clock gate moves the gate's clock input above the repeater that drives it; the decision unit's held gate moved above its max-length repeater (its latest leaf 548.6 to 511.0 ps), 0 buffers added; after the second global route insertion 585.0 ps, skew 152.2 ps at SS (nominal 84.0 ps), 408.1 and 114.7 ps at FF (nominal 66.7 ps); not kept",-21.6,,-7.5,0,,,2026-12-26
alkes_mms,route-13,"make signoff at b1f48d0 (clean checkout, empty build folder): the tree and the balancing on the global route repeat grt-13c (13 registers moved to a nearer leaf buffer; 42 buffers at the global route; setup -8.1 ps, hold -7.2 ps there); detailed route with 1 router marker (Metal Spacing at the in_tdata[68] pin, west edge, M4); on sign-off's extraction before the ECO, setup +17.4 ps at SS, hold -42.6 ps at FF (166 endpoints in capture)",17.4,,-42.6,0,1,,2026-12-26
alkes_mms,eco-13,"timing ECO of make signoff at b1f48d0 on route-13 (12 threads): 294 slew misses repaired at the 30% margin (333 buffers), 455 hold buffers, 867 cells added, every net routed again; 21 router markers left, the same 21 after routing every net again from the guides (20 at in_tdata pins on the west edge, M4; net24652 shorted to VDD on M3); sign-off: setup -3.9 ps at SS on 1 endpoint (u_lookup.take_slice[0] to request_key[1], through a 144 ps hold buffer), hold +6.0 ps at FF, electrical and clocks (clock slew, port skew) met, routing 21 violations, lvs 1 short, drc 2 M4 bends (M4.AUX.3) on in_tdata[42] besides the M4.W.3 tool row; clock report: insertion 591.9 ps and skew 109.3 ps at SS, 419.8 and 95.3 ps at FF; hand-off written, handoff-check PASS; SIGNOFF FAIL (25 pass; slack, routing, lvs, drc fail)",-3.9,-3.9,6.0,,21,,2026-12-26
alkes_mms,eco-14,"timing ECO on route-13 (make signoff at b1f48d0) with the router's 30 passes and a post-route pass by the timer's Vt swap (delay cells held), clock balancing off, 12 threads: 867 cells added; router markers 21, 21, 5, 0 over passes 7 to 10; routed setup -3.9 ps at SS, hold +6.0 ps at FF, as eco-13; the Vt swap took 2 registers to SLVT (+6.1 ps) and left the 10 nets of their pins without wires; sign-off (stopped after lvs): parasitics 10 nets without parasitics, lvs 10 opens and 4 M2 shapes of the database missing from the GDS, slack and electrical met; not kept",6.1,,6.0,,0,,2026-12-26
alkes_mms,eco-14b,"timing ECO on route-13 with the clock balancing on, its window ending at the latest sink and following it round by round: 75 buffers, sinks 474.6-586.7 ps to 513.2-600.9 ps at SS on the balancing's reading (the slice columns delayed twice became the latest); stopped before the repairs",,,,,,,2026-12-26
alkes_mms,eco-14c,"timing ECO on route-13 with commit ca30d39's ECO (clock balancing on, window ending at the latest sink and kept there; router 30 passes; post-route pass by own SLVT swaps after extracting again), 12 threads: 897 cells added (36 balancing buffers, 333 slew and 502 hold buffers); router markers 8, 8, 0 over passes 8 to 10; routed setup -15.7 ps at SS on 4 endpoints, hold +7.5 ps at FF; post-route pass 24 cells to SLVT, setup +13.5 ps, hold unchanged; make clock-report: 583.9 ps and 88.7 ps at SS, 417.8 ps and 86.1 ps at FF (pass); sign-off: parasitics, electrical, slack, clocks, ir, gatesim pass; lvs 6 M2 shapes missing from the GDS and routing about 37,000 markers (Min_Area, Corner Spacing), the router's patches having been dropped by the post-route pass's extraction",13.5,,7.5,,0,,2026-12-26
alkes_mms,eco-14d,"post-route pass of commit 6c18eb4 (timed on the ECO's own extraction, no second extraction) on eco-14c's routed database: the same 24 swaps, setup +13.5 ps at SS, hold unchanged; sign-off lvs only the wells tool row (and eco-13's pending row with nothing under it), parasitics pass, routing no violation",13.5,,7.5,,0,,2026-12-26
alkes_mms,route-14,"make signoff at 6c18eb4 (clean checkout, empty build folder): the top's flow up to routing unchanged since b1f48d0, and route-14 repeats route-13 (balancing on the global route 464.8 to 556.4 ps, 42 buffers; 1 router marker; on sign-off's extraction setup +17.4 ps at SS, hold -42.6 ps at FF)",17.4,,-42.6,0,1,,2026-12-26
alkes_mms,eco-15,"timing ECO of make signoff at 6c18eb4 on route-14 (12 threads), repeating eco-14c and eco-14d: clock balancing to the latest sink with 36 buffers, 897 cells added, router markers 0 after pass 10, routed setup -15.7 ps, post-route pass 24 cells to SLVT; sign-off: setup +13.5 ps at SS, hold +7.5 ps at FF, every mode; routing no violation; drc and lvs open on their tool rows alone (M4.W.3 14,211; wells 3,464); SIGNOFF OPEN, 27 pass; own checks all pass (flat timing +13.5 and +4.0 ps; clock report 583.9 and 88.7 ps at SS, 417.8 and 86.1 ps at FF; 73 of 73 chains shifted; IR 1.79% and 1.85% at 575 mW, shift 0.74% and 0.77%); hand-off written, handoff-check PASS",13.5,,7.5,,0,,2026-12-26
alkes_slice,route-6 (layout 16),"make slice-eco and make top-views from an empty build folder (6 threads): the slice's unchanged flow repeats route-6; sign-off with the switch mode: setup +12.7 ps at SS, hold +4.0 ps at FF, switch mode met (+471.5 ps), electrical fails on the scan_en port's missing input buffer (pending); shift IR 29.0 mW",12.7,,4.0,,0,,2026-12-27
alkes_mms,cts-16a,"top from the patched sources (dedup window, serial counter mend in its first form), 12 threads: 25,089 cells; the balancing delayed leaf buffers and the clock net repair's repeaters below them round after round, 4,523 buffers, sinks 572.2 to 936.8 ps at SS; serial counter's carry chain behind in_tid (-184.3 ps); setup after repair -170.8 ps",-170.8,,15.0,,,,2026-12-27
alkes_mms,cts-16b,"cts-16a with the balancing counting nested leaves and no register hung on a repeater, and the serial advance written as a masked flip (25,177 cells): 1,240 buffers, sinks 486.3 to 583.7 ps; synthesis built the same carry chain from in_tid (-78.7 ps at u_ingress.serial_value[41]); setup after repair -77.5 ps",-77.5,,15.0,,,,2026-12-27
alkes_mms,cts-16c,"serial advance and serial write one cycle after the port, from registers (25,330 cells): balancing 205 buffers, sinks 456.3 to 536.3 ps (skew 80.0 ps); setup after repair +0.6 ps, hold +15.0 ps",0.6,,15.0,,,,2026-12-27
alkes_mms,route-16,"global and detailed route of cts-16c (12 threads): no overflow; balancing on the global route's wires 4 buffers, sinks 463.7 to 555.3 ps; setup -45.2 ps and hold -37.1 ps at the global route; detailed route 0 violations after its 4th pass",-45.2,,-37.1,0,0,,2026-12-27
alkes_mms,eco-16,"timing ECO on route-16 with sign-off's extraction (12 threads): before it setup -51.2 ps at SS (19 endpoints) and hold -53.9 ps at FF; balancing 66 buffers (sinks 482.5 to 581.7 ps), repair to +10.0 and +15.0 ps in its reading, 1,691 cells added, every signal net routed again, 0 router violations after pass 5; routed setup -17.8 ps, post-route pass 57 cells to SLVT, setup +7.7 ps at SS; hold +11.3 ps func, +0.9 ps capture, -3.2 ps shift (1 endpoint) at FF in its reading",7.7,,-3.2,,0,,2026-12-27
alkes_mms,eco-16 sign-off,"signoff run signoff/alkes_mms.toml -j 11 without drc, lvs, bench, coverage and mutants (SIGNOFF FAIL, 17 pass): setup +7.7 ps at SS in func, hold +0.9 ps at FF (shift, capture, switch); switch setup -2.736 ns at SS (scan_en's tree, pending); crossings fail on u_ingress.serial_wdata_q; wire32368/A 320.1 ps; clock slew 116.0 ps at TT on 40 pins; switch budgets against the mean; levels fail on the slice's report; IR 1.85% at 576.3 mW; routing, equiv, gatesim pass; chains at most 786 flops, scan shift 73 of 73",7.7,,0.9,,0,6050.2,2026-12-27
alkes_slice,route-7,"layout 17: the slice from synthesis (its switch-mode constraints changed) with the scan_en tree after global placement (4,165 loads, 261/27/3 buffers and a root that is the port buffer), make signoff at c34e00f, 6 threads: tree step +1.95 ps setup, +10.0 ps hold; router 0 violations; first sign-off FAIL (25 pass): hold -4.1 ps at FF at u_history_1 wd_in[114], and the port buffer's pending row left with nothing to hold; scan_en 102.5 to 381.2 ps from the pin, switch setup +753.0 ps",10.4,,-4.1,0,0,3673.2,2026-12-27
alkes_slice,route-7 hold ECO,"make slice-eco with the hold step (ca4fa03): place3743 and place3732 to RVT, flow extraction -6.2 to -1.1 ps; timing views unchanged byte for byte; sign-off SIGNOFF PASS (27 pass): setup +10.4 ps, hold +1.0 ps; shift IR 0.068% at 29.0 mW",10.4,,1.0,,0,3673.2,2026-12-27
alkes_mms,cts-17t1,"trial on layout 16's slice views: scan_en tree (598/75/10/2, 18 repeaters), six spread leaves split (14 copies), serial counter outside the ingress fence; balancing 229 buffers, sinks 434.6 to 536.3 ps; setup after repair -59.4 ps at u_ingress.head_serial[47] (increment to the fenced head registers over about 480 ps of wire)",-59.4,,15.0,,,,2026-12-27
alkes_mms,cts-17t2,"cts-17t1 with the serial counter in the ingress fence: balancing 1,087 buffers, sinks 476.9 to 587.1 ps; setup after repair -6.5 ps at u_egress_queue.u_out_gate ENA",-6.5,,15.0,,,,2026-12-27
alkes_mms,cts-17,"layout 17 (make signoff at c34e00f, 12 threads, route-7's slice views): 25,258 cells; scan_en tree 7,166 loads, 598/75/10/2 buffers, 23 repeaters; 16 leaf copies; balancing 1,245 buffers, sinks 459.7 to 601.2 ps (skew 141.6 ps); setup after repair -0.8 ps, hold +15.0 ps",-0.8,,15.0,,,,2026-12-27
alkes_mms,route-17,"global and detailed route of cts-17: no overflow; balancing on the global route 1,619 buffers, sinks 496.9 to 682.0 ps (skew 185.1 ps); setup -107.0 ps and hold -36.7 ps at the global route (decision unit's held registers, u_ingress.serial_wdata_q's enable); detailed route 0 violations",-107.0,,-36.7,0,0,,2026-12-27
alkes_mms,eco-17,"timing ECO on route-17 with sign-off's extraction: before it setup -85.2 ps (52 endpoints), hold -43.5 ps; balancing 536 buffers to 549.9 to 693.7 ps; repair to -72.6 ps and +15.0 ps, 1,933 cells added, every signal net routed again, 0 router violations; routed -52.1 ps; post-route pass 95 cells to SLVT, -28.4 ps at u_egress_queue.u_out_gate ENA from out_ready; switch setup +678.0 ps",-28.4,,3.9,,0,,2026-12-27
alkes_mms,eco-17 sign-off,"signoff run signoff/alkes_mms.toml --record --out build/signoff/alkes_mms_final (6 threads, after make signoff's own run failed on four stale pending rows and the setup miss): SIGNOFF OPEN, 25 pass; setup -25.9 ps at SS (out_ready to the egress output gate's enable), hold +3.9 ps at FF; drc M4.W.3 13,981 and lvs wells 3,472 on their tool: rows; clock slew 85.8 ps at TT on 18 pins; IR 1.85% at 579.0 mW; levels pass",-25.9,,3.9,,0,6463.1,2026-12-27
alkes_mms,cts-18t1,"tree step on layout 17's placement (3_place of make signoff at c34e00f, 12 threads) with the clock net repair's 4 leaf repeaters taken out (their 17 registers hung on the leaf nets that fed them), window 80 ps: 11 balancing buffers, sinks 456.2 to 539.7 ps (skew 83.5 ps, the slices' own spread), slices' pins 307.2 ps; setup after repair -23.6 ps at u_egress_queue.count[2] (out_ready, capture clocked about 130 ps before the mean arrival), hold +15.0 ps",-23.6,,15.0,,,,2026-12-27
alkes_mms,cts-18t3,"cts-18t1 with a balancing window of 60 ps: 94 buffers; setup after repair -5.5 ps at u_egress_queue.u_out_gate.u_icg/ENA, hold +15.0 ps",-5.5,,15.0,,,,2026-12-27
alkes_mms,cts-18t2,"cts-18t1 with a balancing window of 40 ps: 323 buffers, sinks 456.2 to 539.7 ps; setup after repair 0.0 ps, hold +15.0 ps",0.0,,15.0,,,,2026-12-27
alkes_mms,cts-18,"layout 18 (SIGNOFF_FROM=top make signoff at bd369b9, 12 threads, route-7's slice views; synthesis to placement the same as layout 17, 3_place.odb of the same SHA-1): 4 clock net repeaters taken out, 21 leaf copies, balancing 323 buffers into 40 ps, sinks 456.2 to 539.7 ps; setup after repair 0.0 ps, hold +15.0 ps (the same database as cts-18t2)",0.0,,15.0,,,,2026-12-27
alkes_mms,route-18,"global and detailed route of cts-18: no overflow; balancing on the global route 458 buffers, sinks 485.3 to 575.9 ps; setup -77.8 ps and hold -77.0 ps at the global route; detailed route 0 violations; sign-off's extraction: func setup -55.5 ps at SS (44 endpoints), hold -57.0 ps at FF (279 endpoints)",-77.8,,-77.0,0,0,,2026-12-27
alkes_mms,eco-18a,"timing ECO on route-18 with the balancing window ending at the latest sink (as eco-17): sinks 462.9 to 629.8 ps at SS, 270 buffers added; stopped in its detailed route, since the block's insertion would stay at about 630 ps",,,,,,,2026-12-27
alkes_mms,eco-18r1,"timing ECO on route-18 (make top-eco at 68ab2c4's sources, 12 threads): balancing window ending at 587 ps less the guard, 32 delay buffers taken out, one clock gate moved above its repeater, 3 buffers added, sinks 480.7 to 577.2 ps; 1,096 cells added, every signal net routed again, 0 router violations; routed func setup -28.0 ps, post-route pass 83 cells to SLVT, setup +7.6 ps at SS; hold -19.4 ps at FF on 13 scan inputs of u_lookup.u_desc_queue_6 (func and capture; sign-off's extraction the same)",7.6,,-19.4,,0,,2026-12-27
alkes_mms,eco-18,"second ECO round on eco-18r1 with sign-off's extraction of it (make top-eco with ECO_INPUT_DB, as make signoff runs it at e718fbe): balancing 28 buffers added, 1 taken out, sinks 485.2 to 576.4 ps; 246 cells added, every signal net routed again, 0 router violations; routed func setup +11.6 ps at SS, hold +8.7 ps at FF (func, capture), +14.8 ps (shift); the post-route pass had nothing to swap",11.6,,8.7,,0,,2026-12-27
alkes_mms,eco-18 sign-off,"signoff run signoff/alkes_mms.toml -j 8 --record on eco-18 (SIGNOFF OPEN, 27 pass): setup +11.6 ps at SS, hold +8.7 ps at FF, every mode; clock slew at TT at most 58.4 ps; IR 1.79% and 1.85% at 576.5 mW; drc M4.W.3 13,734 and lvs wells 3,472 on their tool: rows; clock report 578.4 ps and 80.6 ps at SS, 408.1 ps and 68.0 ps at FF; flat timing met in every mode (+11.6 ps, hold +1.0 ps); scan_en met in every column; hand-off written",11.6,,8.7,,0,6200.8,2026-12-27
