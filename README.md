# Chocorua-CGRA

Chocorua-CGRA is the uplink baseband cell array of a 5G NR small-cell SoC. It sits between the digital front end
(DFE) and the demapper and takes one time-interleaved sample of eight receive antennas in every cycle of its
983.04 MHz core clock. Eight identical `cgra_tile` instances, one per antenna, run channel estimation, equalization
and AGC updates at eight steps per sample. Each tile has four ALU cells (N_ALU = 4), two two-stage 16x16
multipliers, two shift cells, two memory-port cells, a 16-bit operand crossbar, eight accumulators, a sequencer
fetching one 256-bit step per cycle from a 64x256 context SRAM, and four 256x32 sample banks. The top, `cgra_top`,
holds the AHB-Lite slave, the context loader, the master sequencer with the common slot timer, the antenna
distributor and the egress and AGC merges. The block is hardened on ASAP7 with the project's own Yosys and OpenROAD
scripts, the tile once and placed eight times under the top.

![routed tile](doc/figures/tile_final.png)

![routed top](doc/figures/top_final.png)

![placed top](doc/figures/top_place.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the review
table is `doc/design_review.rst`. Run records are in `runs/`, and `runs/signoff.csv` holds the figures of the last
recorded sign-off run.

## Targets and results

The RTL is that of commit d679b88, frozen (see the specification's Verification section). The tile's figures come
from its flow and sign-off runs on the flow of commit 307a8e6 (runs tile-route-6, tile-eco-2 and tile-final-4).
The top's come from the runs top-place-9 and top-cts-6 (flow of commit 6cc2449), top-route-7 (flow of commit
b07462c) and the whole sign-off run top-signoff-3 on the finish of commit 1c2cdf5, and the mutant figures from
commit 2316dda at the top. The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV (hold at FF too).

The tile is signed off: `signoff run signoff/cgra_tile.toml` gives SIGNOFF PASS (run tile-final-4). The top is not.
It is routed with no router marker (top-route-7) and streamed to GDS, but its ECO stage, which repairs hold, slew
and nine unbuffered ports, did not finish its detailed route in this session, so the top's GDS and sign-off run
(top-signoff-3) come from the route stage's database, finished without the ECO. On it, hold misses by 9.3 ps at FF,
287 pins are over the slew limit at SS, nine ports have no buffer, and the kit's deck finds rules that stock blocks
do not break (M9.W.5 at the bump pads). The rtl check finds the AHB-Lite slave's state machine recoded by synthesis.
Every other check passed; see Status.

| Target | Specification | Tile | Top | Runs |
|---|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps), 30 ps setup uncertainty | +0.5 ps at the slow corner, extracted | +11.7 ps at the slow corner, extracted (egress FIFO 0's read pointer); +17.2 ps at global route | tile-final-4, top-signoff-3, top-route-7 |
| hold | met at FF with 8 ps uncertainty | +9.5 ps, extracted | missed: -9.3 ps at FF (144 endpoints, loader context slices to cfg_wdata), -4.7 ps at TT, +0.1 ps at SS, extracted, without the ECO; +5.1 ps (fast) at global route | tile-final-4, top-signoff-3, top-route-7 |
| AHB-Lite clock | 400 MHz, asynchronous, 75 ps uncertainty | n/a | met, extracted (setup and hold; crossings listed and passed) | top-signoff-3 |
| scan shift | 100 MHz | timed in sign-off (shift mode), every chain shifted in simulation | 36 chains shifted in simulation in the final netlists; shift mode timed: setup met, hold as in func (-9.3 ps FF) | tile-final-4, own-checks-3, top-signoff-3 |
| throughput | 1000 samples per kcycle | 1000, every overflow and drop flag clear | (same bench) | bench `+test=workload` |
| DFE, egress, AHB-Lite budgets | 660 ps, 460 ps, 1.1 ns from the mean clock arrival | n/a | met, extracted; the clocks check (port registers near the mean arrival) passed; mean latency 554.4 ps slow and 345.3 ps fast after the tree | top-signoff-3, top-cts-6 |
| Vt mix | SLVT at most 28% of cells | 0.2% | 0.7% | tile-final-4, top-route-7 |
| tile outline | 1:1.2 at 48% | 108.432 x 129.600 um (1:1.195), 47.8% routed | n/a | tile-final-4 |
| pins and layers | tile ports on the spine edge, signals through M6; top signals through M7, M8 and M9 power only | 403 pins on M5 at the spine edge, signals on M2 to M6 | DFE west, egress east, AHB-Lite and scan north; routed on M2 to M7, no router marker, wire 562,884 um; nine ports without a buffer (open) | tile-final-4, top-route-7, top-signoff-3 |
| top floorplan | two rows of four around a spine, channels at most 12 um | n/a | die 468.720 x 299.430 um, channels 11.664 um, spine 40.230 um (rows 39.8% full) | top-place-9, top-cts-6 |
| supply | bumps on a 50 um pitch, VDD and VSS alternating | grid of M1 and M2 rails, M5 and M6 straps | 60 pads of 16 um on M9 in a checkerboard | top-grid-4 |
| static IR | 3% per rail in every tile instance at 1.25 times peak; 0.4% in the tile at the workload | 0.326% (VDD), 0.311% (VSS) at 19.6 mW | worst 1.28% (u_tile1, VSS) at 1.25 times the workload, the top's drop at the instance pins plus the tile's own; 0.71% at the top alone in sign-off | own-ir (own-checks-3), top-signoff-3 |
| DRC and LVS | no class of error beyond a stock block's | clean | LVS passed (metal traced to every pin, wells tapped); DRC: one rule beyond a stock block's, M9.W.5 (51 markers at the 16 um bump pads, 282 of 1,410 windows) | tile-final-4, top-signoff-3 |
| size | about 23,000 cells per tile, 16,500 at the top | 25,586 synthesized, 27,335 routed | 34,815 synthesized (size check passed), 39,117 routed | first synthesis, tile-final-4, top-route-7, top-signoff-3 |
| function | bench, coverage and mutants | 12 of 12 runs pass; coverage and mutants pass | 12 of 12 runs pass, coverage and mutants passed, gate-level simulation of the final netlist passed | tile-final-4, top-signoff-3 |

## Status

Closed at this commit:

- the specification, the interface document and the review table (R1 to R18)
- the reference model, the assembler and eight generated test cases
- the RTL of both levels at full size, frozen at commit d679b88
- the testbench (twelve runs, about 20 s on RTL), with the AGC arbitration order checked word by word
- coverage (90% of lines and branches) and mutants in CI; `make ci` passed (12 of 12) in 19 minutes on a clean clone
  of commit 307a8e6, and again in 25 minutes with `NUM_THREADS=4` on a clean clone of commit 6cc2449, beside a
  detailed route
- constraints of both levels in both modes
- the tile to GDS: scan in four chains, clock tree, routing, an ECO stage on the routed database, fill, GDS, LEF and
  Liberty views of every corner, its hand-off set (`make handoff-tile`), and a whole sign-off run with SIGNOFF PASS
- the top on a 40 um spine through its clock tree, a global route without overflow whose repair keeps the clock
  tree in place (+17.2 ps setup, +5.1 ps hold), and a detailed route with no marker (top-route-7, 143.8 minutes in
  single steps), fill and GDS
- a whole sign-off run on the routed top (top-signoff-3, on the route stage's database finished without the ECO):
  SIGNOFF FAIL, since rtl failed with no pending row at the time of the run. Passed: lock, design, bench, coverage,
  mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners,
  parasitics, clocks, sdc, constrained, exceptions, levels and goals. Open: slack (hold), electrical (slew, port
  buffers), drc (the bump pads) and rtl (the AHB-Lite slave's recoded state machine); figures in `runs/signoff.csv`
- the per-instance static drop (own-ir): worst 1.28% (u_tile1, VSS) of 3% at 1.25 times the workload's power, the
  top's drop at the instance's pins plus the tile's own
- the CI floorplan check and, among the project's own checks, the four-state start on the RTL, synthesized and
  final netlists, the SLVT share (0.68% of the top's cells, 0.25% of the array), the tile's outline, utilization,
  pins and clock, and the scan shift through the tile's four chains and the top's 36 in the final netlists, each
  seen to fail on a bad input

Open, with their figures in `signoff/pending`:

- the top's ECO: it buffers the nine unbuffered ports and repairs slew (152 buffers) and hold (281 buffers), but
  its detailed route of the 861 changed nets left 4,689 markers after its first step and 2,220 after the first
  repair row (111.8 minutes), and was stopped (top-eco-2). The top's GDS and sign-off therefore come from the route
  stage's database, on which hold misses by 9.3 ps at FF (144 endpoints) and 4.7 ps at TT, 287 pins exceed the
  320 ps slew limit at SS, and nine ports meet logic with no buffer. The next step is to repair hold and slew at
  global route with the margin that extraction took (14.4 ps of hold at FF), so that the ECO has little to route.
- the top's DRC: the kit's deck finds M9.W.5, 51 markers at the 16 um bump pads on M9 (2 um maximum width), in
  the 282 of 1,410 windows that it ran on (top-signoff-3); the pads need another form, which changes the grid stage.
  The trial's window files also held M4.W.5, M2.A.1, V1.M2.EN.2, M1.A.1 and M2.W.1 markers in the margins around
  its windows, outside what the deck judges; they are not traced
- the top's rtl check: 69 of 10,683 registers differ or have no match, all in the AHB-Lite slave, whose state
  register synthesis recoded (RTL state[2:0]; netlist state[0], [2], [3], [4]); equiv and gatesim pass. The fix is
  to synthesize the top without recoding its state machines
- flat timing across the hierarchy (own-flat-timing): setup +0.5 ps at the slow corner, but hold -30.5 ps at the
  slow corner from the tiles' output registers to the top's column registers, where the tile's timing view hides
  5% OCV on the tile's own clock tree (the top's sign-off with the view reads +0.1 ps there)
- the top's finish of this commit was made outside make, from the route stage's database: `make top-final` builds
  it from the ECO stage's database, which did not complete, so the top's GDS and sign-off figures cannot yet be
  rebuilt by one command; the top's hand-off views (SPEF, timing models, LEF) were not written from this finish
- the top's size: 34,815 cells against the plan's 16,500, most of it in the flop-array FIFOs
- weaknesses seen in the flow: the global router takes two thirds of the M7 tracks over the tiles and all of its top
  layer over them, so the top's global route runs up to an emptied M8; the placer's kept repair left 2,079 buffers
  at the die's origin on one pin plan, and the stage moves such cells back; an edit on the routed tile had to route
  the whole tile again (DRT-1231 otherwise); the top's detailed route leaves out three rows of the router's schedule
  that rip up every net (rows 2, 17 and 25), which may leave window-edge shapes that the router does not count;
  the scan shift simulation carries only 64 random bits through the top's longest chains, and its flop models have
  no output delay; the top was built with the placed tile's abstract, whose blockages differ slightly from the final
  view's
- two mutant survivors that no zero-delay RTL simulation can show (`runs/top-mutants.rst`)
- the tile meets setup by 0.5 ps at the slow corner

## Building and testing

The tools are those of an ASAP7 OpenROAD installation: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and Tcl, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the ASAP7
platform files, which are read in place. Sign-off is the `signoff` command, which the project needs and does not
contain. Nothing else is installed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model, assembler and case checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through the tile's placement and the top's synthesis, the floorplan check, and `signoff run --early` at both levels |
| `make synth` | synthesis of both levels |
| `make tile-place`, `make top-place` | the flow of each level through detailed placement |
| `make top-groute`, `make top-route` | the top's global route with its repair, and its detailed route in single steps (the router's two first passes, then repair passes at the markers) |
| `make tile-final`, `make top-final` | each level to GDS, through the route and ECO stages |
| `make tile-views`, `make top-views` | the views of each level, one corner a session |
| `make handoff-tile`, `make handoff-top`, `make handoff` | the hand-off set of a level or of both (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff` |
| `make own-checks` | the project's own checks, on what the flow and sign-off have built |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |

`build/` holds every product and is not committed. A stage reruns when the content of its inputs changes, not their
dates. `NUM_THREADS` (8) is pinned, so runs repeat exactly.
