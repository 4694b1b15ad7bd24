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

![placed top](doc/figures/top_place.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the review
table is `doc/design_review.rst`. Run records are in `runs/`, and `runs/signoff.csv` holds the figures of the last
recorded sign-off run.

## Targets and results

The RTL is that of commit d679b88, frozen (see the specification's Verification section). The tile's figures come
from its flow and sign-off runs on the flow of commit 307a8e6 (runs tile-route-6, tile-eco-2 and tile-final-4),
the top's from the runs top-place-8, top-cts-5 and top-route-3 on the flow of commit 6db76e8, and the bench,
coverage and mutant figures from the sign-off run tile-final-4 and from commit 2316dda at the top. The targets are
the specification's, at SS, 0.63 V, 100 C with 5% OCV (hold at FF too).

The tile is signed off: `signoff run signoff/cgra_tile.toml` gives SIGNOFF PASS (run tile-final-4). The top is not:
its detailed route had not finished at this commit, so it has no GDS. A whole `signoff run signoff/cgra_top.toml`
(run top-signoff-1) gives SIGNOFF OPEN: lock, design, size, bench, coverage, mutants and goals pass, and every check
that needs the routed top stands open in `signoff/pending`.

| Target | Specification | Tile | Top | Runs |
|---|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps), 30 ps setup uncertainty | +0.5 ps at the slow corner, extracted | +3.5 ps after the clock tree; -64.6 ps at global route after repair, on the egress arbiter | tile-final-4, top-cts-5, top-route-3 |
| hold | met at FF with 8 ps uncertainty | +9.5 ps, extracted | +0.7 ps (fast) and -0.3 ps (slow) after the tree; -29.9 ps at global route | tile-final-4, top-cts-5, top-route-3 |
| AHB-Lite clock | 400 MHz, asynchronous, 75 ps uncertainty | n/a | met after the clock tree | top-cts-5 |
| scan shift | 100 MHz | timed in sign-off (shift mode), every chain flushed in simulation | chains stitched; not routed | tile-final-4, top-cts-5 |
| throughput | 1000 samples per kcycle | 1000, every overflow and drop flag clear | (same bench) | bench `+test=workload` |
| DFE, egress, AHB-Lite budgets | 660 ps, 460 ps, 1.1 ns from the mean clock arrival | n/a | met after the tree; mean latency 548.2 ps slow and 339.6 ps fast, DFE registers 0.1 to 2.1 ps and egress registers 10.3 to 16.7 ps after the mean (slow) | top-cts-5 |
| Vt mix | SLVT at most 28% of cells | 0.2% | 0.6% | tile-final-4, top-cts-5 |
| tile outline | 1:1.2 at 48% | 108.432 x 129.600 um (1:1.195), 47.8% routed | n/a | tile-final-4 |
| pins and layers | tile ports on the spine edge, signals through M6; top signals through M7, M8 and M9 power only | 403 pins on M5 at the spine edge, signals on M2 to M6 | DFE west, egress east, AHB-Lite and scan north; global route on M2 to M7 with no overflow | tile-final-4, top-route-3 |
| top floorplan | two rows of four around a spine, channels at most 12 um | n/a | die 468.720 x 289.440 um, channels 11.664 um, spine 30.240 um | top-place-8 |
| supply | bumps on a 50 um pitch, VDD and VSS alternating | grid of M1 and M2 rails, M5 and M6 straps | 60 pads of 16 um on M9 in a checkerboard | top-grid-3 |
| static IR | 3% per rail in every tile instance at 1.25 times peak; 0.4% in the tile at the workload | 0.326% (VDD), 0.311% (VSS) at 19.6 mW | 1.23% (VDD), 1.40% (VSS) at 1.25 times an estimated 33 mW per tile (estimate, not sign-off) | tile-final-4, top-grid-3 |
| DRC and LVS | no class of error beyond a stock block's | clean | not routed | tile-final-4 |
| size | about 23,000 cells per tile, 16,500 at the top | 25,586 synthesized, 27,335 routed | 34,815 synthesized, 39,000 after the tree | first synthesis, tile-final-4, top-cts-5 |
| function | bench, coverage and mutants | 12 of 12 runs pass; coverage and mutants pass | 12 of 12 runs pass; lines 98.8%, branches 98.3%; mutants 28 of 30 and 20 of 20 | tile-final-4, `signoff run --only bench,coverage,mutants` |

## Status

Closed at this commit:

- the specification, the interface document and the review table (R1 to R18)
- the reference model, the assembler and eight generated test cases
- the RTL of both levels at full size, frozen at commit d679b88
- the testbench (twelve runs, about 20 s on RTL), with the AGC arbitration order checked word by word
- coverage (90% of lines and branches) and mutants in CI; `make ci` passed (12 of 12) in 19 minutes on a clean clone
  of commit 307a8e6
- constraints of both levels in both modes
- the tile to GDS: scan in four chains, clock tree, routing, an ECO stage on the routed database, fill, GDS, LEF and
  Liberty views of every corner, its hand-off set (`make handoff-tile`), and a whole sign-off run with SIGNOFF PASS
- the top through its clock tree and a global route without overflow, and a whole sign-off run of it (SIGNOFF OPEN,
  top-signoff-1) whose open checks are exactly the rows of `signoff/pending`
- the CI floorplan check and, among the project's own checks, the four-state start on the RTL, synthesized and
  final netlists, the SLVT share, the tile's outline, utilization, pins and clock, and the scan shift through the
  tile's four chains, each seen to fail on a bad input

Open, with their figures in `signoff/pending`:

- the top's detailed route. The global route of run top-route-3 has no overflow. The detailed router took 48.9 minutes on 8 threads for its first pass, which left 31,462 violations, and was in its second pass when the runs of this commit ended. Without it the top has no GDS and no hand-off
  views, its layout, timing and gate-level checks cannot run, and neither can flat timing and the per-instance drop.
- the top's timing at global route: -64.6 ps of setup on the egress arbiter, whose launch and capture columns share
  only the clock root, and -29.9 ps of hold at the fast corner (top-route-3). The route stage repairs once; the ECO
  stage of the top reports timing and does not repair it.
- the top's route used the tile's views from before the tile's ECO, which took one inverter to the next drive
  strength. The top's back end reruns from scan on the current views.
- the project's scan shift through the top's own chains: simulated from the scan stage's netlist, it had not finished
  after 25 minutes and was stopped
- the top's size: 34,815 cells against the plan's 16,500, most of it in the flop-array FIFOs
- weaknesses seen in the flow: the global router takes two thirds of the M7 tracks over the tiles and all of its top
  layer over them, so the top's global route runs up to an emptied M8; the placer's kept repair left 2,079 buffers
  at the die's origin on one pin plan, and the stage moves such cells back; an edit on a routed database must route
  the whole level again (DRT-1231 otherwise)
- two mutant survivors that no zero-delay RTL simulation can show (`runs/top-mutants.rst`)
- the tile meets setup by 0.5 ps at the slow corner; flat timing across the hierarchy, which can take 4 to 6 ps
  from a block, has not run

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
| `make tile-final`, `make top-final` | each level to GDS, through the route and ECO stages |
| `make tile-views`, `make top-views` | the views of each level, one corner a session |
| `make handoff-tile`, `make handoff-top`, `make handoff` | the hand-off set of a level or of both (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff` |
| `make own-checks` | the project's own checks, on what the flow and sign-off have built |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |

`build/` holds every product and is not committed. A stage reruns when the content of its inputs changes, not their
dates. `NUM_THREADS` (8) is pinned, so runs repeat exactly.
