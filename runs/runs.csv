run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-01,dmma_tile,synth,,,,,,4050.2,"34,105 cells, 30,921 without buffers and ties, 2,748 flops, 28 clock gates, SLVT 10.1%; uncommitted tree"
tile-02,dmma_tile,place,38.1,0.0,2.6,0,not routed,4342.3,"setup at SS and hold at FF with ideal clocks; a second run from the floorplan gave the same figures; uncommitted tree"
tile-03,dmma_tile,cts_trial,-8.3,-16.1,-49.1,,not routed,4464.5,"trial tree without timing repair; latency 154 to 362 ps, skew 208 ps; uncommitted tree"
tile-04,dmma_tile,floorplan,,,,,,,"checks fed bad inputs; each failed as intended; uncommitted tree"
tile-05,dmma_tile,synth,,,,,,3870.1,"BQ_DEPTH 4: 33,030 cells (29,930 without buffers and ties); 8: 34,105; 16: 36,458; depth 4 chosen, bench step_cycles 256"
tile-06,dmma_tile,place,61.3,0.0,2.6,0,not routed,4141.2,"BQ_DEPTH 4; 35,529 placed cells, 58.05% at floorplan, die 49.680 x 149.040 um; setup at SS and hold at FF with ideal clocks"
tile-07,dmma_tile,cts_trial,110.4,0.0,-31.8,,not routed,4504.8,"idle share 2.2% of standard-cell power at TT (0.296 of 13.445 mW, placement parasitics), gate-level replay of the workload with all 129,176 pins annotated; no per-tile gate; uncommitted tree"
core-01,dmma_core,synth,,,,,,1774.7,"11,541 cells, 10,922 without buffers and ties, 4,371 flops, 52 clock gates, SLVT 2.1%; tile views from the placed tile, clock tree latency zeroed; uncommitted tree"
core-02,dmma_core,place,111.5,0.0,-21.1,0,not routed,2666.0,"die 530.928 x 211.410 um, channels 8.208 um; setup at SS with the tile's SS view and the SRAM derated 10%, hold at FF, ideal clocks; a second run gave the same figures; uncommitted tree"
core-03,dmma_core,floorplan,,,,,,,"checks fed bad inputs; each failed as intended; tile placed with the committed and the changed flow library gave identical results; uncommitted tree"
core-04,dmma_core,place,272.2,0.0,-17.1,0,not routed,2675.4,"compute engine reading C after 16 elements, second design repair after timing repair; a second run gave the same figures; early sign-off PARTIAL, all five judged checks passed; uncommitted tree"
tile-08,dmma_tile,place,121.3,0.0,2.6,0,not routed,4381.0,"clean checkout of 4e07005: 34,688 synthesized cells, 36,241 placed, die 51.408 x 155.250 um, 58.03% at floorplan, SLVT 2.6%; ideal clocks; equal to the figures of the working tree"
core-05,dmma_core,place,272.2,0.0,-17.1,0,not routed,73546.6,"clean checkout of 4e07005: 11,539 synthesized core cells, die 530.928 x 211.410 um, channels 8.208 um, SLVT 0.4%; hold misses are SRAM inputs before hold repair; ideal clocks; area counts the tiles and SRAMs"
tile-09,dmma_tile,place,73.4,0.0,-7.8,0,not routed,,"clean checkout of 1361688: scan chains stitched by placement, 4 chains of 667; hold misses on scan_in ports to the first SI before hold repair; ideal clocks; scan_sim 4 passed"
core-06,dmma_core,place,249.3,0.0,-13.5,0,not routed,,"clean checkout of 1361688: chains 32-38 of 608 and 609 on clk, chain 39 of 113 on hclk; one slew miss (343 ps against 320 on a repair buffer); ideal clocks; scan_sim 40 passed"
tile-10,dmma_tile,final,56.0,0.0,7.3,0,0,4621.5,"8cccfd4: clock tree 257.0-302.9 ps at SS, skew 45.9 ps; 3,767 hold buffers; detailed route 33 min at 8 threads; SIGNOFF PASS, 26 checks"
core-07,dmma_core,cts,24.8,0.0,9.6,,not routed,74390.3,"three trees: builder with tiles 951 ps / 377 ps skew, no insertion delay 630 / 302, tile branch of its own 728 / 237 with tile pins within 2.4 ps; 8,783 hold buffers"
core-08,dmma_core,final,38.1,0.0,-12.3,0,0,3360.3,"ea5ee39: first full sign-off FAIL, 22 passed (structure, crossings, electrical, slack, clocks, ir, gatesim); ECO stopped twice with DRT-1231 and was taken out"
core-09,dmma_core,final,74.9,0.0,-35.1,0,0,3360.3,"18530d9: sign-off FAIL, 24 passed (electrical, slack, clocks, ir, gatesim open); flat func SS +19.6 / -6.4 ps, func FF hold -23.5 ps; clock skew 268.6 ps at SS"
core-10,dmma_core,cts,58.1,0.0,10.8,,not routed,74205.9,"b88970f placement: trees by bisection; builder with macro clustering 413.6-922.5 ps groups, then six tree variants; committed F: skew 80.5 ps, insertion 767.1 ps, clock slew 48.9 ps at TT (placement parasitics)"
core-11,dmma_core,final,88.0,0.0,0.8,0,0,3283.3,"37f10e9: sign-off FAIL, 23 passed; IR 1.91%, clock slew, port skew, slews, port buffers and gatesim pass; scan_in hold -7.5 ps at SS; gds/wires on a 3 nm stub; skew 79.2 ps, insertion 734.3 ps; flat timing clean"
core-12,dmma_core,final,124.3,0.0,-6.3,0,0,3185.0,"e0752ac with a38d047: sign-off 25 passed, OPEN on two ld_data hold misses (-6.3 ps at FF); DRC and LVS pass; IR 1.71%; insertion 624.2 ps, skew 94.7 ps at SS; flat hold -7.0 ps at FF; core idle share 38.6%"
core-13a,dmma_core,final,115.3,0.0,5.1,0,not judged,3185.0,"0024d76: first ECO (25 clock stages out, 61 hold buffers); final-stage figures; sign-off groups pass but slack's stale hold row, drc stopped; insertion 597.8 ps (tile stages kept), skew 78.0 ps; flat timing passes"
core-13b,dmma_core,final,112.1,0.0,6.4,0,0,3185.0,"8e9fbd1: SIGNOFF PASS (29); ECO took 26 group stages and 1 tile stage out, 60 hold buffers; insertion 584.8 ps, skew 81.2 ps at SS; flat timing passes (hold +5.3 ps func FF); views_vs_flat and core idle share 38.3% open"
power-01,dmma_core,final,,,,,,,"99b2d1d on the tile-10 and core-13b databases: idle share of all standard cells of the core and its eight tile netlists 6.5% at SS (6.303 of 97.279 mW), 4.2% at TT; top alone 40.5% / 38.3%; tiles alone 4.2% / 2.0%; every replay passes, every pin annotated; 16 min with four jobs"
core-14a,dmma_core,final,112.9,0.0,4.6,0,not run,2722.4,"d53431d: clock stage with chains stitched again by leaf (759 crossings) and shared padding (386 delay buffers), hold margins 5/10 ps; 2,663 + 613 hold buffers; first ECO left hold -7.7 ps at FF on the extracted result, ECO rounds added, then 2.4 ps; partial sign-off (drc, mutants, bench left out) passes every group run; flat func FF hold +1.7 ps"
core-14b,dmma_core,final,112.9,0.0,4.6,0,0,2722.4,"6def3c3 (make signoff, tile-10): SIGNOFF PASS (29), tile PASS (27), die-area goals pass; 3,622 hold buffers (9,735 on core-13b); insertion 581.5 ps, skew 80.5 ps at SS; flat timing passes (hold +1.7 ps func FF); idle share 6.3% at SS; 19 of 20 own checks pass, views_vs_flat open"
tile-11,dmma_tile,final,68.0,0.0,6.0,0,0,4392.4,"8ec719d: SIGNOFF PASS (26); chains stitched again by clock leaf (2,074 to 411 leaf crossings), hold margins 8 ps with the HB cells: 437 HB4xp67 instead of 3,767 BUFx2, 58.81% final; registers over 40 um from their leaf on copies of its buffer after a first run failed clock slew at TT (61.3 ps); detailed route 31 min"
views-01,dmma_tile,views,,,,,,,"c2ecab2 on tile-10: views with derates, early clock-to-output arcs and per-mode arcs; views_vs_flat func 0.6 ps at SS, TT and FF (from 32.7, 24.0, 19.5 ps); shift fails, 2,638 of 2,668 register clock pins without a clock"
views-01,dmma_core,views,,,,,,,"c2ecab2 on core-13b with the new tile views: views_vs_flat func 14.3 / 10.0 / 8.1 ps at SS / TT / FF (from 518.8 / 389.2 / 313.2 ps on rst_n), 30 scan figures over 10 ps at SS and 1 at TT; shift 1.9 ps on 55 figures, 25,233 of 25,728 register clock pins without a clock"
views-02,dmma_tile,views,,,,,,,"fe6f69e to fdd23f1 on tile-11: every register clocked in shift (scan selects held instead of scan_en); output pins without capacitance; internal latency without derates; clock-to-output arcs without derates (sign-off sdc check requires 5% on every cell); views_vs_flat 1.8 / 1.4 / 1.1 ps at SS / TT / FF in both modes"
views-02,dmma_core,views,,,,,,,"core views from flat timing (flow/sta/views_flat.tcl); on core-14b with tile-11: 41 scan_out figures off by up to 33.7 ps from output pin capacitance, 0.0 ps after; on core-15e under 0.05 ps at every corner and mode"
views-03,dmma_tile,views,,,,,,,"b229909 views and ca63aed comparison on tile-11 in core-15e: setup and hold as tables over data and clock transition, clock-to-output over load and clock transition; tile pins in the core func SS from 90.2 ps (1,303 over 10 ps) to -20.3 ps (2 over)"
views-04,dmma_core,views,,,,,,,"dc92dec on tile-12 in core-16d: tile pins judged against flat timing without the core's 64 tie cells on u_tile_0/dr_in_data (7.4 / 4.9 / 3.9 ps at SS / TT / FF, both modes) and for optimism with them (pessimism up to 92.4 ps at u_tile_0/dr_in_valid setup); views_vs_flat passes 12 of 12; fails on the tile-11 views (9,949 failures at SS func)"
core-15a,dmma_core,final,102.3,0.0,5.5,0,not judged,,"fe6f69e: tile views with derated internal latency; final-stage figures; clock tree check 612.5 ps insertion, 98.0 ps skew at SS (ECO's tile floor one stage short)"
core-15b,dmma_core,final,76.4,0.0,3.2,0,not judged,,"58d076d, latency without derates: final-stage figures; clock tree check 627.8 ps insertion, 123.6 ps skew at SS: tree node at its children's mean sent the branch to the north-east gather gates 68 um south-west and back"
core-15c,dmma_core,final,133.3,0.0,4.4,0,not judged,,"1cbd370: tree nodes towards their parent; final-stage figures; clock tree check 642.1 ps, 134.9 ps at SS: the tile branch unbalanced (tile pins 302.8 to 380.2 ps)"
core-15d,dmma_core,route,,,,,,,"00888dd: tile branch at its children's mean again; stopped in routing when the sign-off sdc check failed on the tile cells' derate of 1.0"
core-15e,dmma_core,final,91.2,0.0,3.6,0,0,2754.6,"47183d4 (make signoff, tile-11): SIGNOFF PASS (29), tile PASS (27), 21 of 21 own checks pass, pending empty; insertion 576.2 ps, skew 67.3 ps at SS; 4,046 hold buffers; flat setup +68.0 ps SS, hold +3.6 ps FF; views_vs_flat under 0.05 ps; idle 6.5% at SS"
tile-12,dmma_tile,final,38.3,0.0,7.6,0,not judged,4340.1,"9e1c9f9: power 7.67 mW at TT (signoff --only power,timing: 9 of 9 pass); tree built by the flow: 160 buffers, insertion 221.9-271.3 ps at SS, skew 49.4 ps; 320 hold cells; SLVT to LVT to RVT by slack at the route stage (LVT 4.4%, SLVT 0%); 57.57% final; layout and logic groups not run; make signoff at 1459bbf: SIGNOFF PASS (27), power 7.618 mW at TT, setup +38.3 ps SS, hold +7.6 ps FF"
core-16a,dmma_core,cts,-595.9,-595.9,1.5,,,,"c907336: core clock gate at the root with an enable combinational from every unit's busy registers (tile-11); stopped: the enable arrived 1720.2 ps against 1124.3 at SS"
core-16b,dmma_core,route,,,,,,,"4e7e7c7: enable registered beside the gate (tile-11); routed with insertion 579.7 ps and skew 98.4 ps at SS; ECO stopped on hold at FF held at 1.9 ps (FLW-0991)"
core-16c,dmma_core,final,134.0,0.0,3.9,0,0,,"8854dcc: core gate and SRAM gates, tile-12, ECO hold fallback; insertion 583.6 ps, skew 76.2 ps at SS; 3,646 hold buffers; make signoff: SIGNOFF FAIL on hold at FF, -8.9 ps on ld_data (port budgets read before the extracted wires in the ECO); power 134.4 mW"
core-16d,dmma_core,final,121.0,0.0,6.7,0,0,2760.1,"1459bbf (make signoff, tile-12): SIGNOFF PASS (29), tile PASS (27), 22 of 23 own checks pass (views_vs_flat fails on five u_tile_0 pins, pending); power 134.4 mW at TT; idle 1.938 mW at SS; insertion 583.4 ps, skew 75.9 ps at SS; 3,786 hold buffers; flat setup +38.3 ps SS, hold +6.7 ps FF"
clean-1.1,dmma_core,final,121.0,0.0,6.7,0,0,2760.1,"1501b71 make handoff from an empty build folder on a fresh clone (79.8 min, THREADS 4, ROUTE_THREADS 8): tile-12 and core-16d rebuilt byte for byte but SPEF dates, GDS time stamps and the order of two scan_en arcs in the core's SS and FF models; make signoff at 6642450 on that build: SIGNOFF PASS (tile 27, core 29), 23 of 23 own checks, signoff.csv unchanged (41.1 min); make release: SIGNOFF PASS (28, 30)"
eco-01a,dmma_core_results,final,79.8,0.0,3.4,0,0,,"a6140c3: RESULTS ECO on core-16d, each new register stitched into a chain on its own; 441 cells added, 88 removed, 0 moved; sign-off frozen check with the except list and goals: nets_rerouted 683 against 600 (figures of the flow's own report after the ECO stage)"
eco-01b,dmma_core_results,final,85.1,0.0,4.5,0,0,,"f8b461e: new registers stitched as one segment a chain; 436 added, 88 removed, 0 moved; nets_rerouted 668 (frozen and goals only); flow's own report after the ECO stage"
clean-1.2,dmma_core_results,final,84.1,0.0,5.3,0,0,2819.1,"e640aaa make signoff on a fresh clone from an empty build folder: tile PASS (27), 1.1 core PASS (29), ECO OPEN (29 passed; nets_rerouted 671 against 600); 438 added, 88 removed; insertion 593.8 ps, skew 86.3 ps at SS; power 134.5 mW at TT; idle 1.993 mW at SS; IR 1.30%; flat setup +38.3 ps SS, hold +5.3 ps FF; scan shift 38 of 40 chains (32 and 36 one flop off the check's expected lengths)"
core-17,dmma_core_results,final,46.6,0.0,5.0,0,0,2823.4,"aa5ab81: release 1.2 core, the 1.1 sources with eco/results_count.patch (RESULTS and the widened BUSY), placed and routed in full by the core's flow with tile-12; 11,903 synthesized cells, 4,487 flops; insertion 591.1 ps and skew 80.0 ps at SS; 3,927 hold cells; ECO stage: 3 delay stages out, 53 and 4 hold buffers, hold at FF +3.1 ps extracted; sign-off figures"
clean-1.3,dmma_core_results,final,46.6,0.0,5.0,0,0,2823.4,"make signoff at aa5ab81 on a fresh clone whose build folder started empty (tile and 1.1 core at 6152017, core-17 beside the 1.1 core; 86 min after the builds): tile PASS (27) and 1.1 core PASS (29) with the figures of tile-12 and core-16d, release 1.2 FAIL only on the stale pending row of the ECO's nets_rerouted goal, 37 of 38 steps; at 132f91e with signoff/pending emptied the release 1.2 configuration gave SIGNOFF PASS (29) on the same layout; make release at f8cd01c: SIGNOFF PASS (tile 28, release 1.2 core 30); make handoff RUN=clean-1.3: manifest clean, read-back passed"
