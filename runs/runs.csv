run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-place-1,place,5.7,0.0,,,,6105,"first tile netlist of 23,533 cells, scan_en unbuffered with 2,138 slew violations"
tile-place-2,place,35.4,0.0,-1.8,0,,6659,"netlist of 29,711 cells, scan_en buffered, 42.7% utilization with 15% growth in the outline"
tile-place-3,place,23.7,0.0,-2.1,0,,6712,"outline from the measured growth of 2%, 46.1% utilization, no SLVT, overflow from a trial global route"
tile-grid-1,pdn,,,,,,,"M5 0.12/5.4 and M6 0.288/10.8 um, estimated drop 2.39 mV at the 99th percentile of cells, 97 cells over 2.8 mV"
tile-grid-2,pdn,,,,,,,"M6 pitch halved to 5.4 um, 1.20 mV at the 99th percentile, 30 cells over 2.8 mV beside two clock gates"
tile-place-4,place,45.5,0.0,-9.9,0,,6152,"N_ALU = 4 netlist of 25,586 cells, die 108.432 x 129.600 um, 45.4% utilization, no SLVT"
top-floorplan-1,floorplan,,,,,,153846,"die 499.824 x 307.800 um from the 116.208 x 138.780 um tile abstract; spine 30.24 um, 96 rows"
top-grid-1,pdn,,,,,,,"M7 0.544/10.8, M8 2.0/12.5, M9 2.0/12.5 um on the stand-in tile: drop 2.52% VDD, 2.98% VSS at 1.25 times"
top-grid-2,pdn,,,,,,,"M7 0.544/5.4, M8 2.0/6.25, M9 2.0/6.25 um on the tile abstract: drop 2.10% VDD, 1.96% VSS at 1.25 times"
top-place-1,place,-13.5,-65.4,,,,,"early top netlist; scan_en held by case analysis and unbuffered (3.05 ns transition)"
top-place-2,place,20.9,0.0,,,,5196,"synthesized top, ideal clocks, stand-in tile Liberty; 0.3% SLVT; 2 transition misses on the buffered constant cfg_target[1]"
tile-cts-1,cts,11.6,0.0,,,,,"earlier outline; SRAM clock pins on the nearest tree net; 2,269 hold buffers; stopped in its report (is_clock_pin property), no database"
tile-cts-2,cts,,,-120.7,,,,"earlier outline; SRAM clock pins on leaf nets of ungated flops 44 to 88 um away; stopped at hold repair"
tile-cts-3,cts,14.7,0.0,12.8,,,6996,"BUFx4 at each SRAM clock pin from the nearest ungated tree net; skew 40.8/25.1 ps, latency 272.4/162.6 ps (slow/fast); 2,536 hold buffers; 0.1% SLVT"
tile-route-1,route,-11.7,-58.9,-11.0,0,,7083,"one repair round at global route; stopped before detailed route (DRT-0509, deprecated layer options)"
tile-route-2,route,5.6,0.0,10.1,0,2,7083,"two repair rounds at global route; 2 M4 spacing markers at the abutting banks after 64 passes; stage stopped on its wire-length sum, no database"
top-place-3,place,60.2,0.0,,,,,"placed again on the tile abstract of run tile-place-4 (108.432 x 129.600 um, slow Liberty from the placed tile); die 468.720 x 289.440 um; 35,124 cells, 0.3% SLVT"
top-scan-1,scan,,,,,,,"10,625 flops swapped to SDFH, four chains (3508/3508/3507/102) ordered by location; nine tie buffers removed, 180 ties added"
top-cts-1,cts,10.2,0.0,,,,,"trunk and column delays on stand-in tile views, 4 threads; chains by location left 7,800 hold endpoints and repair stopped at 7,770 buffers (RSZ-0060)"
top-scan-2,scan,,,,,,,"chains ordered by clock group; scan check passes"
top-cts-2,cts,6.2,0.0,4.0,,,,"make top-cts, 4 threads, stand-in tile views; skew 78.5 ps slow, 45.7 ps fast; 808 hold buffers; 0.8% SLVT; spine rows 51.1% full"
top-route-gr,route,-49.7,,-24.2,21,,,"global route trial with adjustments 0.2/0.15/0.1, 4 threads; overflow only at two north pins over the tiles"
top-route-1,route,-54.3,-282.6,-6.8,21,,,"make top-route, 4 threads, figures at global route after one repair round"
tile-cts-4,cts,21.6,0.0,13.9,,,,"N_ALU = 4 tile from tile-place-4; skew 41.6 ps slow, 23.9 ps fast; mean latency 274.6 ps slow, 164.5 ps fast; clock-pin slew 63.4 ps; 27,610 cells, 0.1% SLVT, 47.7% utilization"
tile-final-1,final,-6.5,-20.9,4.4,0,3550,7083,"scratch: route stage cut to two detailed-route passes; finish, extraction, views and shift simulation ran; figures rest on open markers"
top-route-1,route,-54.3,-282.6,-6.8,21,,,"detailed route stopped in its first pass at 20% with 2,349 markers after 15 minutes of pin access; no routed database"
tile-place-5,place,50.8,0.0,,,,,"banks of a side one halo apart; 24,181 cells, 45.7% utilization, no SLVT"
tile-cts-5,cts,20.5,0.0,13.1,,,,"on tile-place-5; skew 34.8 ps slow, 20.7 ps fast; mean latency 267.9 ps slow, 160.1 ps fast; clock-pin slew 63.6 ps (slow); 27,545 cells, 0.1% SLVT, 47.9% utilization"
tile-route-3,route,5.9,0.0,11.0,0,,,"global route on tile-cts-5 after repair; skew 43.2 ps slow, 32.3 ps fast; 28,062 cells, 0.2% SLVT, 48.2% utilization; detailed route stopped with DRT-0255 at the upper left bank, whose pins fell between M4 tracks"
top-place-4,place,11.8,0.0,,,,,"placed again on the tile abstract of tile-place-5, with the tile's arcs moved by its tile-cts-5 insertion (267.9 ps slow, 160.1 ps fast) as stand-in timing views; die 468.720 x 289.440 um; 35,398 cells, 0.4% SLVT; 4 threads"
top-cts-3,cts,12.2,0.0,2.1,,,,"on top-place-4 with the same stand-in views; mean latency 534.3 ps slow, 332.2 ps fast; skew 68.2 ps slow, 39.9 ps fast; DFE registers -5.3 to -0.7 ps and egress registers -8.2 to -3.3 ps about the mean (slow); tile clock pins 272.4 to 273.6 ps (slow); 4 threads"
tile-place-6,place,38.3,0.0,,,,,"2.16 um between stacked banks; 24,112 cells, 45.6% utilization, no SLVT"
tile-cts-6,cts,18.1,0.0,12.3,,,,"on tile-place-6; skew 55.0 ps slow, 31.5 ps fast; mean latency 258.3 ps slow, 153.3 ps fast; clock-pin slew 63.4 ps (slow); 27,274 cells, 0.1% SLVT, 47.7% utilization"
tile-route-4,route,5.1,0.0,11.0,0,,,"global route on tile-cts-6 after repair, no overflow; skew 58.5 ps slow, 33.6 ps fast; 27,342 cells, 0.3% SLVT, 47.8% utilization; detailed routing found every pin (no DRT-0255) and was in its first pass at the stop"
top-place-5,place,16.0,0.0,,,,,"on the placed tile's abstract (LEF and slow view of the same tile-place-6 placement); drop 1.23% VDD, 1.40% VSS at 41.2 mW a tile; 35,285 cells, 0.2% SLVT"
top-route-gr2,route,,,,906,,,"global route trial on top-place-5 with M7 as the top layer: the router took every M7 track over the tiles, north nets ran sideways over them"
top-route-gr3,route,,,,0,,,"same with the router's top layer at M8 and M8's capacity removed: no overflow, no M8 guide, M7 usage 23,585"
tile-route-5,route,9.9,0.0,10.8,0,0,,"first full route on the 2.16 um gap, 24.5 min of detailed routing, no marker; figures from extraction in the ECO stage, which changed nothing"
tile-final-2,final,9.9,0.0,10.8,0,38,,"whole sign-off run: ir 0.891% VDD (limit 0.4%) at the SRAM clock buffers at the row ends beside banks 0 and 1; 38 V1.S.3 markers in 36 of 143 windows at the M1-to-M5 rail vias; every other judged check passed"
top-route-2,route,-39.3,,-38.7,306,,,"on tile-final-2 views with the north pins packed at the middle: 306 edges of overflow on the north scan nets after the tree; stopped in repair_design (GRT-0232)"
top-route-gr4,route,,,,249,,,"trial on the scan stage's database with the north pins spread over the edge: no overflow at the north edge, 249 edges in the spine at x = 240 to 260 um"
tile-final-3,final,0.4,0.0,9.5,0,0,,"sign-off on the grid with M2 rails: 26 checks pass, ir 0.326% VDD, no V1.S.3; electrical fails on 9 pins of net shift_result[19] at 327.2 ps against 320 ps (slow)"
top-cts-4,cts,-121.0,-800.4,0.6,,,,"on top-place-5 and the views of tile-final-3: every miss on scan_in nets in the functional mode, unbuffered wires of up to 382.6 ps from ports over column 0 to tiles 3 and 7"
top-place-6,place,,,,,,,"scan ports by column: the placer left 2,079 of its repair buffers at the die's origin; DPL-0036 after 10,743 buffers of repair"
top-place-7,place,,,,,,,"same with the placer's repair virtual: diverged (GPL-0307)"
top-place-8,place,28.7,0.0,,,,,"scan ports by column, 2,079 stray cells moved to the centre of their connections before repair; 35,277 cells, 0.2% SLVT"
top-grid-3,pdn,,,,,,,"drop run on the current floorplan and the placed tile's abstract: 1.23% VDD, 1.40% VSS at 1.25 times an estimated 33 mW per tile (41.2 mW), 60 bump pads as sources"
tile-route-6,route,0.4,0.0,9.5,0,0,,"grid with M2 rails; one repair round at global route (+1.8/+10.4 ps), 27.5 min of detailed routing, no marker; figures extracted in the ECO stage"
tile-eco-1,eco,0.4,0.0,9.5,,,,"INVx1 driving shift_result[19] taken to INVx2 for 9 slew misses; routing the two touched nets stopped with DRT-1231 on an untouched pin"
tile-eco-2,eco,0.5,0.0,9.5,0,0,,"same edit, every signal wire removed and routed again on the updated guides: 29.1 min, no marker"
top-cts-5,cts,3.5,0.0,-0.3,,,,"on top-place-8 and the views of tile-final-3; fast hold +0.7 ps; mean latency 548.2/339.6 ps; DFE registers 0.1 to 2.1 ps, egress 10.3 to 16.7 ps after the mean (slow); 39,000 cells, 0.6% SLVT"
top-route-3,route,-64.6,-1450.5,-29.9,0,,,"global route with M8 emptied: no overflow; after one repair round -64.6 ps setup (egress arbiter), -29.9 ps hold (fast); detailed routing not finished at the stop"
tile-final-4,final,0.5,0.0,9.5,0,0,,"SIGNOFF PASS, 27 checks; ir 0.326% VDD at 19.6 mW; recorded in runs/signoff.csv"
top-signoff-1,signoff,,,,,,,"whole sign-off run without a routed top: SIGNOFF OPEN, 7 passed (lock, design, size, bench, coverage, mutants, goals), every layout and timing check open under its pending row"
top-route-quarter,route,,,,0,6319,,"trial: first detailed pass on the west quarter of top-route-3 (x < 125 um): 6,319 markers, three quarters on M2 and M3; 1,452 after the second pass"
top-place-9,place,18.1,0.0,,,,,"spine 40.230 um (die 468.720 x 299.430 um), density 0.5; 35,082 cells, 0.2% SLVT"
top-cts-6,cts,9.6,0.0,4.2,,,,"on top-place-9 and the views of tile-final-4; slow hold +11.4 ps; mean latency 554.4/345.3 ps; rows 39.8% full"
top-route-4,route,-11.6,-35.8,-15.0,0,,,"global route as top-route-5, with a BUFx2 ahead of each east tap: each added about 30 ps, step taken out"
top-route-5,route,-44.9,-236.6,-2.3,0,,,"global route: no overflow, +17.5 ps setup and -7.7 ps hold before repair; taps within 2.9 ps after repair; fast hold +1.5 ps"
top-grid-4,grid,,,,,,,"drop run on the 40 um spine's grid: 1.23% VDD, 1.40% VSS at the tile pins at 1.25 times 33 mW a tile, as on the 30 um spine"
top-route-6,route,-42.8,-245.7,-9.6,0,15542,,"global route with 0.6/0.45/0.15 adjustments: no overflow, M2 demand 129,000; first detailed pass 45.8 min, 15,542 markers; stopped in the second pass (11,003 at 30%)"
top-route-6a,route,,,,0,2025,,"same global route, route stage stopping after iterations 0 and 1: 46.4 + 64.2 min, 2,025 markers, wire 570,961 um; database lost to a script error in the wire-length summary before write_db"
top-route-7,route,17.2,0.0,5.1,0,0,,"global route with unchanged cells locked during repair: taps kept their arrivals, +17.2 ps setup and +5.1 ps hold (fast) at global route, 39,117 cells; detailed route in single steps: 14,963 / 1,923 / 103 / 0 markers in 143.8 min, wire 562,884 um"
top-route-7-extracted,route,11.7,0.0,-9.3,,0,,"route stage's database with extracted parasitics (ECO stage's first figure): 295 slew violations, 9 ports without a buffer"
top-eco-2,eco,11.7,0.0,-9.3,,2220,,"ECO on top-route-7: 9 port buffers, 152 slew buffers, 281 hold buffers, 861 nets rerouted; open-net step 48.7 min to 4,689 markers, first repair row 2,220 after 111.8 min; stopped"
top-signoff-3,signoff,11.7,,-9.3,,51,,"whole run on the route stage's database finished without the ECO: SIGNOFF FAIL (rtl: the AHB slave's recoded state machine); open slack (hold), electrical, drc (M9.W.5 at the bump pads); 25 checks passed; own-ir 1.28%"
top-place-10,place,11.4,0.0,,,,,"netlist synthesized with -nofsm (34,768 cells), slotted bump pads at the grid stage, 35,132 cells, 0.1% SLVT"
top-cts-7,cts,10.9,0.0,-2.2,,,,"hold margins in the flow (tile arcs at 0.80 early, loader cfg_wdata +15 ps), slew 10% inside the limit: 155 slew and 1,637 hold buffers, 39,299 cells"
top-route-8-global,route,7.0,0.0,5.0,0,,,"global route, no overflow; one repair round (slew 20% inside, 321 hold buffers), then nine port buffers; 39,869 cells; hold with the flow's margins"
top-grid-5,grid,,,,,,,"drop run on the slotted bump pads: 1.19% VDD, 1.40% VSS at the tile pins at 1.25 times 33 mW a tile"
top-route-8,route,-22.8,,0.0,0,0,,"detailed route in single steps, 12 threads: 14,284 / 1,956 / 92 / 2 / 2 / 0 markers in 97.8 min, wire 564,640 um; extracted: setup -22.8 ps (egress arbiter), hold 0.0 ps fast with the tile arcs at 0.82, 18 slew violations"
top-eco-3,eco,3.1,0.0,3.9,,0,,"ECO on top-route-8: 16 slew buffers, 13 resized and 7 pin swaps for setup (egress arbiter), 7 hold buffers, 87 nets rerouted: 1,500 / 318 / 12 / 0 markers in 80.2 min; figures are the ECO estimate"
top-vt-1,vt,23.1,0.0,3.7,,0,,"73 LVT cells on the egress paths swapped to their SLVT twins on top-eco-3 with its extracted parasitics (-10.3 ps before, as sign-off read it); no wire changed"
top-signoff-4,signoff,-10.3,,,,,,"stopped: whole run on the finish of top-eco-3; 21 checks passed before the stop; slack (setup -10.3 ps at the egress arbiter, hold met everywhere), clocks (hclk leaf slew 89.7 ps at TT, port skew 53.6 ps) failed; electrical failed only on its stale pending row"
top-signoff-5,signoff,23.1,,3.7,,0,,"whole run on the finish of top-vt-1 (make top-final on the flow before its clock-split stage, not kept as a commit): SIGNOFF OPEN, 28 passed, open clocks (hclk leaf slew 89.7 ps at TT, one scan port register 53.6 ps from the mean); rtl, drc, slack and electrical pass"
own-checks-4,own,0.5,,3.7,,,,"own checks on the finish of top-vt-1: xcheck, scan (36 chains), SLVT 0.86%, clock, flat timing (hold +6.0 ps slow, +3.7 ps fast), own-ir 1.28%: all pass"
top-clock-1,clock,-10.8,,-1.1,,0,,"clock leaf split on top-eco-3: 11 second drivers on 9 clock nets (hclk leaves up to 93.0 ps), 803 / 147 / 5 / 0 markers in 97.3 min; worst register clock slew 54.5 ps at the slow corner, extracted"
top-vt-2,vt,22.7,0.0,3.7,,0,,"Vt swap on top-clock-1: 73 cells to SLVT for setup, one clock driver to SLVT for the chain-1 port register (47.3 ps from the mean), one launch register to RVT for hold (-1.1 to +3.7 ps)"
top-signoff-6,signoff,22.7,,3.7,,0,,"whole run on the finish of top-vt-2 (make top-final at 6db37ae): SIGNOFF PASS, 29 passed, nothing pending"
own-checks-5,own,0.5,,3.7,,,,"own checks on the finish of top-vt-2: xcheck, scan (36 chains), SLVT 0.86%, clock, flat timing (hold +7.5 ps slow, +3.7 ps fast), own-ir 1.28%: all pass"
tile-final-5,signoff,0.5,,9.5,,0,,"rebuild-1: whole tile sign-off on the tile rebuilt from the committed files: SIGNOFF PASS, 28 passed, figures equal to tile-final-4's"
rebuild-1-groute,route,7.0,0.0,5.0,0,,,"rebuild-1: the top's global route rebuilt from the committed files: slacks and 39,869 cells as top-route-8-global, wire 650,480 um against 650,466; first detailed pass 13,937 markers against top-route-8's 14,284"
detB-groute,route,7.0,0.0,5.0,0,,,"the top built again from commit 3ba8cce on the machine of rebuild-1: every database through global route equal to rebuild-1's byte for byte but one flop's orientation after placement, which the scan stage removes; wire 650,480 um"
detC-groute,route,7.0,0.0,5.0,0,,,"detB's global route stage again on 6 of the 15 processors (taskset): database equal to rebuild-1's"
ctsA-cts,cts,9.5,0.0,-2.2,,,,"leaf split in the tree stage on rebuild-1's scan database: 21 second drivers, worst register clock pin slew 45.4 ps (87.1 before) on the placement estimate"
ctsA-groute,route,30.2,0.0,5.0,0,,,"global route of ctsA with setup repaired 35 ps inside the period: 39,894 cells, register clock pin slew 53.2 ps (114.0 in rebuild-1), wire 650,285 um"
handoff-1,handoff,,,,,,,"make handoff on the tile of rebuild-1: LEF and SDC checks pass, Liberty fails at every corner (clock-to-output 6.9 to 28.5 ps above sta, the SDC's 5 fF output load in the arcs); top missing"
detB-droute0,route,,,,,13937,,"first detailed pass (every net, 12 threads) on detB's global route: 13,937 markers, as in rebuild-1, 103.8 min beside other runs"
tile-route-7,route,0.8,0.0,10.7,0,0,,"route stage with slew and capacitance repaired 10% inside their limits: 0 markers, 219,823 um; extracted -0.7 ps and 8 slew pins over (two nets), so the ECO had work left"
tile-eco-3,eco,5.8,0.0,10.1,,0,,"ECO: three buffers, one SLVT swap, 23 nets routed among the kept wires in single steps, 32.5 min"
tile-eco-4,eco,6.2,0.0,10.2,,0,,"ECO routing only its 23 nets with every other wire held as special wiring: 7.8 min for the route, 9.8 min for the stage; check_drc lists 8 markers more than the route stage's database"
handoff-2,handoff,,,,,,,"make handoff-tile on tile-final-6 with the fixed views: LEF, Liberty of three corners, both SDCs and the copies pass (8 of 8), manifest printed"
tile-final-6,signoff,6.2,,10.2,,0,,"whole tile sign-off on the flow of commit 8b2fa22 with the views of de988f4: SIGNOFF PASS, 29 passed, goals (outline 14,053 um2) included, 39.8 min at -j 4"
top-route-9-global,route,35.3,0.0,5.0,0,18603,,"flow of commit de988f4 on tile-final-6: global route with two repair rounds, 39,501 cells, 1.0% SLVT; the clock trunk staircases on M4 and M5 (taps 75 to 80 ps later than ctsA, clock pin 87.0 ps); first detailed pass 18,603 markers in 63.6 min"
top-route-10-global,route,25.5,0.0,5.0,0,,,"flow of commit cb263ca on top-route-9's tree: clock nets globally routed alone and held as lines while the signals route; 3 extra iterations, 38,797 cells, 0.3% SLVT, clock pin 41.3 ps and taps within 0.1 ps on wire capacitance only, 5.4 min"
top-route-10,route,,,,0,413,,"detailed route in single steps: 23,200 markers after the first pass (62.6 min), 4,923 after the second (139.4 min), 413 after one repair step when the 150-minute budget ended; 534,833 um, 485,438 vias; stage 180 min"
top-eco-4,eco,-34.1,-227.7,-3.1,,413,,"ECO on top-route-10 (flow of commit d69bfdd): 5 slew buffers, 7 Vt swaps, 17 pin swaps, 8 hold buffers, 64 nets; open step with the route stage's 413 markers stopped at 80% after 57.7 min on DRT-1231 (pin without access point), no database"
top-eco-5,eco,-34.1,-227.7,-3.1,,26,,"ECO on top-route-10 (flow of commit 7ab9618): timing repair as top-eco-4; its 64 nets and the 233 nets of the route stage's 413 markers routed among 39,027 held nets: 2,847 / 1,126 / 486 ... 72 / 26 markers in 157 min, budget spent, no database; stage 169 min"
tile-final-7,signoff,6.2,,10.2,,0,14053,"whole sign-off run of the tile at commit d74abeb (make signoff-tile, 4 threads, 38 min): SIGNOFF PASS, 29 checks"
tile-views-4,views,,,,,,,"tile-boundary paths, views against flat timing, on top-route-10's routed netlist and SPEF with the tile of tile-final-7 (func, 3 threads, 42 min): into tiles setup view optimistic by up to 35.7 ps slow and 27.3 ps fast, hold pessimistic by up to 38.9 ps; out of tiles within 8.6 ps; worst flat boundary slack setup +447.9 ps, hold +0.28 ps (slow)"
tile-final-8,signoff,6.2,,10.2,,0,14053,"whole sign-off run of the tile at commit 2c1b730 (make signoff-tile, 4 threads, 45 min beside the top's ECO): SIGNOFF PASS, 29 checks"
top-eco-6,eco,-34.1,-227.7,-3.1,,26,,"ECO on top-route-10 (flow of commit d74abeb): round 1 repeated top-eco-5 to the marker (2,847 ... 26 in 181 min beside other runs); round 2 on the 31 nets of the 26 markers (six clock nets) left 2,150 markers after its 70.4-min first pass and was stopped in its second step; no database"
tile-final-9,signoff,6.2,,10.2,,0,14053,"rebuild-2: the tile from an empty build folder on another machine (make signoff at commit 3577db5, 19.7 min at 4 threads beside the top's flow): wire 219,823 um and every figure as tile-final-8; SIGNOFF PASS, 28 checks (lock not applicable from the clean clone's folder; passed from the working checkout)"
rebuild-2-groute,route,19.4,0.0,5.0,0,,,"rebuild-2: the top's global route on the machine of rebuild-2: placement and tree figures as top-route-9, but 6 extra iterations, 44,079 um of clock nets and 576,990 um of signals (top-route-10: 3, 44,080 and 572,297 um), 38,814 cells; probes with glibc's processor-specific code held to x86-64-v2 and with 8 threads gave the same wire"
rebuild-2-route,route,,,,,0,,"rebuild-2: detailed route stage, 12 threads: 24,155 markers after the first pass (24.7 min), 0 after eight steps (95.7 min; the wall-clock budget let more steps run than on the earlier machine); 535,857 um, 493,476 vias; extracted setup -3.8 ps, hold -4.1 ps (fast), 82 slew violations"
rebuild-2-eco,eco,16.6,0.0,2.8,,0,,"rebuild-2: ECO (4 slew buffers, 11 Vt swaps, 1 resize, 1 pin swap, 12 hold buffers; 70 nets routed among held wires, 2 markers after 26 steps in 20.9 min), second round on 4 nets with no marker (3.5 min), Vt stage 41 SLVT swaps; finished top 38,830 cells, 0.5% SLVT, clock pin slew 45.9 ps; figures after the Vt stage"
top-signoff-7,signoff,16.6,,2.8,,0,140349,"rebuild-2: whole sign-off run of the top (signoff run --record, 8 threads, 34.9 min, alone) on the flow products of commit c18b5b6: SIGNOFF PASS, 28 checks; 164.98 mW, 535,922 um, IR 0.91% at the top; an earlier run beside the tile's failed levels and record while the tile's report was being rewritten"
own-checks-6,own,6.2,,2.8,,,,"rebuild-2: every own check passed (own-ir after top-signoff-7): flat timing, tile edge (views into tiles up to 37.3 ps optimistic on setup), scan of 36 chains, per-instance drop worst 1.28%"
handoff-3,handoff,,,,,,,"rebuild-2: tile set passes 8 of 8 checks with its manifest; top set: LEF and SDC pass, Liberty fails at each corner on ahb_hrdata[9] clock-to-output (5.2 to 7.5 ps optimistic), no manifest"
tile-final-10,signoff,6.2,,10.2,,0,14053,"rebuild-3: make signoff of commit bef200b from an empty build folder; the tile repeated rebuild-2 byte for byte; SIGNOFF PASS, 28 checks with the lock applicable (--record, 4 threads, 22.3 min beside the top's route); release bars passed, 29 checks"
rebuild-3-cts,cts,7.2,0.0,-4.5,,,,"rebuild-3: the top's tree stage repeated rebuild-2's log except optimize_mirroring (17,629 against 17,630 mirrored, one hold buffer's orientation); probe ctsR: two more runs equal through detailed placement, different after mirroring"
rebuild-3-groute,route,,,,0,,,"rebuild-3: global route 44,079 um of clock nets, 576,987 um of signals, 366,279 vias (rebuild-2: 576,990 um, 366,274)"
rebuild-3-route,route,-9.9,-18.6,-2.9,,0,,"rebuild-3: detailed route 24,541 markers after the first pass, 0 after eight steps (87.1 min, step limit 25 not reached); extracted setup -9.9 ps, hold -2.9 ps (fast), 114 slew violations"
rebuild-3-eco,eco,19.9,0.0,3.5,,0,,"rebuild-3: ECO (3 slew buffers, 12 resizes of which 11 Vt, 2 pin swaps, 10 hold buffers; 67 nets routed among held wires, one marker after 26 steps in 15.9 min), second round on 2 nets with no marker (3.3 min), Vt stage 36 SLVT swaps; finished top 38,827 cells, 0.4% SLVT; figures after the Vt stage"
top-signoff-8,signoff,19.9,,3.5,,0,140349,"rebuild-3: whole sign-off run of the top within make signoff (--record, 8 threads, 39.1 min beside its release run): SIGNOFF PASS, 29 checks with the lock applicable; 164.98 mW, 535,886 um, IR 0.91% at the top; release bars passed, 30 checks"
own-checks-7,own,6.2,,3.5,,,,"rebuild-3: every own check passed within make signoff: flat timing, tile edge (views into tiles up to 37.1 ps optimistic on setup), scan of 36 chains, Vt mix 0.44% top, per-instance drop worst 1.28%"
handoff-4,handoff,,,,,,,"rebuild-3: both sets pass 8 of 8 checks and print their manifests; the top's mended models within 0.4 ps on their clock-to-output arcs"
detD-groute,route,38.6,0.0,5.2,0,,,"two builds of the top's stages from floorplan to global route (detD1, detD2) with the files of commit 5d3d0a0 (mirroring in a fixed order), side by side at 12 threads from a copy of rebuild-3's tile: every database equal byte for byte; 577,651 um of signal wire, 366,791 vias"
detD1-droute0,route,,,,,24381,,"detD1's route stage stopped after the router's first pass: 24,381 markers, as in rebuild-4"
tile-final-11,signoff,6.2,,10.2,,0,14053,"rebuild-4: make signoff of commit 5d3d0a0 from an empty build folder; the tile repeated rebuild-3 byte for byte; SIGNOFF PASS, 28 checks with the lock applicable (--record, 4 threads, 20.1 min beside the top's stages); release bars passed in a run of their own, 29 checks (18.4 min)"
rebuild-4-groute,route,38.6,0.0,5.2,0,,,"rebuild-4: the top's databases from floorplan through global route equal to detD1's and detD2's byte for byte; clock nets 44,086 um, signals 577,651 um, 366,791 vias"
rebuild-4-route,route,-4.7,-4.7,-14.2,,0,,"rebuild-4: detailed route 24,381 markers after the first pass, 0 after six steps (91.1 min); extracted setup -4.7 ps (slow), hold -14.2 ps (slow) and -13.5 ps (fast), 52 slew violations"
rebuild-4-eco,eco,,,,,6,,"rebuild-4: ECO (2 slew buffers, 2 resizes, 40 hold buffers; 88 nets routed among held wires, 6 markers, 25.5 min); ECO rounds: second round 11 nets, one marker; third round stopped by DRT-1231 on a pin of a net that no round changed; make signoff ended after 3 h 14 min"
tile-final-12,signoff,6.2,,10.2,,0,14053,"rebuild-4, second start on commit 3e76b9c: SIGNOFF PASS, 28 checks (--record, 26.7 min beside the top's ECO rounds), figures as tile-final-11"
rebuild-4b-eco-rounds,eco,,,,,2806,,"rebuild-4, second start on 3e76b9c: third round stopped twice by DRT-1231 (u_dist/net4252, then an SE pin's net), each net added; the third run passed the opening step with 2,806 markers and was in its repair steps at the time of the record"
rebuild-5-groute,groute,34.6,,5.0,,,,"rebuild-5 (a84ab3a to caf1bb0, empty build folder, new machine of the same kind): global route setup +15.6 ps and hold -9.3 ps (slow), +34.6 and +5.0 ps after its repair round; 34,775 synthesized top cells"
rebuild-5-route,route,13.2,0.0,-13.9,,0,,"rebuild-5: detailed route 21,064 markers after the first pass, 0 after nine steps (115.7 min beside the tile's sign-off and make ci); extracted setup +13.2 ps (slow), hold -13.9 ps (slow) and -3.9 ps (fast), 24 slew violations"
rebuild-5-eco,eco,,,,,6,,"rebuild-5: ECO (3 resizes, 29 slew buffers, 35 hold buffers; 128 nets routed among 40,005 held ones, 6 markers, 30.8 min)"
rebuild-5-eco-rounds,eco,,,,,1,,"rebuild-5, ECO rounds of 57012e1, each round in its own process: second round 11 nets, one M2 short against a held clock net; third round the same short; stage failed, no DRT-1231"
rebuild-5-eco-rounds-2,eco,15.3,,2.2,,0,,"rebuild-5, ECO rounds of caf1bb0 from the first round's database: second round as before, third round with the clock net routed again, no marker (9.1 min); Vt stage 49 SLVT swaps, setup +15.3 ps, hold +3.6 ps slow and +2.2 ps fast"
tile-final-13,signoff,6.2,,10.2,,0,14053,"rebuild-5: SIGNOFF PASS, 28 checks (--record, 21.6 min at 4 threads); power 22.63 mW on the sustained run's window (19.56 on the whole run), IR 0.348% VDD, 0.334% VSS"
top-signoff-9,signoff,43.1,,2.2,,0,140349,"rebuild-5 top before the slew stage: SIGNOFF FAIL, 28 passed, electrical failed on wire8383/A (scan_in[8]'s load) at 349.2 ps against 320 ps at SS; 192.2 mW, IR 0.83%, 566,722 um of wire, DRC and LVS passed (39.1 min at 8 threads, --record)"
own-checks-8,own,6.2,,2.2,,,,"rebuild-5 before the slew stage: every own check passed; flat setup +6.2 ps slow, hold +2.2 ps fast; per-instance IR worst 1.45% (u_tile1, VSS); tile-edge setup up to 46.3 ps optimistic into the tiles"
handoff-5,handoff,,,,,,,"rebuild-5 before the slew stage: both levels' sets passed every check (8 of 8 each) and printed their manifests"
ci-6623b87,ci,,,,,,,"make ci on a clean clone of 6623b87 with an empty HOME, 3 threads beside the top's route stage: 15 of 15 passed in 1,437 s"
rebuild-5-slew,slew,,,,,0,,"rebuild-5, stage of 74bdf00 on the Vt database: scan_in[8] routed straight down M7 (130.8 um) and along M4 (12 um); the slew check found no pin over the limit (349.24 ps before)"
top-signoff-10,signoff,43.1,,2.2,,0,140349,"rebuild-5 top with the slew stage (files of 74bdf00): SIGNOFF PASS, 29 checks (--record, 43.4 min at 8 threads beside the own checks and the hand-off); worst slew 307.3 ps at SS; 192.2 mW, IR 0.83%, 566,647 um of wire"
own-checks-9,own,6.2,,2.2,,,,"rebuild-5 after top-signoff-10: every own check passed, figures as own-checks-8 (per-instance IR worst 1.45%, tile-edge setup up to 46.3 ps optimistic into the tiles)"
handoff-6,handoff,,,,,,,"rebuild-5 with the slew stage: both levels' sets passed every check (8 of 8 each) and printed their manifests"
ci-9c91bff,ci,,,,,,,"make ci on a clean clone of 9c91bff with an empty HOME, 8 threads: 15 of 15 passed in 1,283 s"
