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

![routed top](doc/figures/top_final.png)

The routed top of the earlier build (top-clock-1, flow of commit 6db37ae). The tile's and the placed top's pictures
are in `doc/figures`.

**Status.** The tile built by this commit's flow is signed off (tile-final-8 at commit 2c1b730, SIGNOFF PASS). The top passed a whole
sign-off run once (top-signoff-6) on an earlier build machine and an earlier flow. The flow has changed since, at the
causes of the earlier workarounds (see Status below), and this commit's flow has not yet been run to a sign-off of
the top, so the top's figures below come from the earlier build, the top is not signed off on this commit, and no
release is tagged.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst`, and what chip integration needs is in `doc/integration.rst`. Run records are in `runs/`, with
the table of runs in `runs/runs.csv`, and `runs/signoff.csv` holds the figures of the last recorded sign-off run.

## Targets and results

The RTL is that of commit d679b88, frozen (see the specification's Verification section). The tile's timing and size
figures come from tile-final-6, the whole sign-off run (SIGNOFF PASS, 29 checks) on the tile of this commit's tile
flow; its other figures are the same in tile-final-4 (flow of commit 307a8e6) and tile-final-6. The top's come
from the flow of commit 6db37ae: top-place-10, top-cts-7, top-route-8, top-eco-3, top-clock-1 and top-vt-2, the whole
sign-off run top-signoff-6 and the own checks own-checks-5. The targets are the specification's, at SS, 0.63 V,
100 C with 5% OCV (hold at FF too).

| Target | Specification | Tile | Top | Runs |
|---|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps), 30 ps setup uncertainty | +6.2 ps at the slow corner, extracted | +22.7 ps at SS, +154.0 ps at TT, +194.1 ps at FF, extracted (egress arbiter) | tile-final-6, top-signoff-6 |
| hold | met at FF with 8 ps uncertainty | +10.2 ps, extracted | +3.7 ps at FF, +11.8 ps at TT, +20.7 ps at SS, extracted, both modes | tile-final-6, top-signoff-6 |
| AHB-Lite clock | 400 MHz, asynchronous, 75 ps uncertainty | n/a | met, extracted (setup and hold; 122 crossings listed and passed) | top-signoff-6 |
| scan shift | 100 MHz | timed in sign-off (shift mode), every chain shifted in simulation | 36 chains shifted in simulation in the final netlists; shift mode timed and met | tile-final-4, own-checks-5, top-signoff-6 |
| throughput | 1000 samples per kcycle | 1000, every overflow and drop flag clear | (same bench) | bench `+test=workload` |
| DFE, egress, AHB-Lite budgets | 660 ps, 460 ps, 1.1 ns from the mean clock arrival | n/a | met, extracted; every port register within 5% of the period of the mean arrival (clocks check passed) | top-signoff-6 |
| clock slew | 60 ps at TT | met (tile-final-4) | met at every register clock pin (clocks check passed); 54.5 ps at the slow corner in the flow's extracted timing, after the clock leaf split | top-clock-1, top-signoff-6 |
| Vt mix | SLVT at most 28% of cells | 0.2% | 0.9% | tile-final-4, own-checks-5 |
| tile outline | 1:1.2 at 48% | 108.432 x 129.600 um (1:1.195), 47.8% routed | n/a | tile-final-4 |
| pins and layers | tile ports on the spine edge, signals through M6; top signals through M7, M8 and M9 power only | 403 pins on M5 at the spine edge, signals on M2 to M6 | DFE west, egress east, AHB-Lite and scan north, every port buffered; routed on M2 to M7, no router marker, wire 564,167 um | tile-final-4, top-clock-1, top-signoff-6 |
| top floorplan | two rows of four around a spine, channels at most 12 um | n/a | die 468.720 x 299.430 um, channels 11.664 um, spine 40.230 um (rows 40.5% full) | top-place-10, top-route-8 |
| supply | bumps on a 50 um pitch, VDD and VSS alternating | grid of M1 and M2 rails, M5 and M6 straps | 60 bump pads in a checkerboard, each three 3 um M9 bars across a 16 um square, joined by the net's straps | top-grid-5 |
| static IR | 3% per rail in every tile instance at 1.25 times peak; 0.4% in the tile at the workload | 0.326% (VDD), 0.311% (VSS) at 19.6 mW | worst 1.28% (u_tile1, VSS) at 1.25 times the workload, the top's drop at the instance pins plus the tile's own; 0.76% (VSS) and 0.68% (VDD) at the top alone in sign-off | own-checks-5, top-signoff-6 |
| DRC and LVS | no class of error beyond a stock block's | clean | DRC passed (282 of 1,410 windows, no rule beyond a stock block's); LVS passed (metal traced to every pin, wells tapped) | tile-final-4, top-signoff-6 |
| size | about 23,000 cells per tile, 16,500 at the top | 25,586 synthesized, 27,341 placed | 34,768 synthesized (size check passed), 39,903 routed | first synthesis, tile-final-6, top-signoff-6 |
| function | bench, coverage and mutants | 12 of 12 runs pass; coverage and mutants pass | 12 of 12 runs pass; lines 98.8%, branches 98.3%; mutants 93.3% (28 of 30) and 100% in control; gate-level simulation of the synthesized and final netlists passed; rtl check passed | tile-final-4, top-signoff-6 |

## Status

Closed at this commit:

- the specification, the interface document, the review table (R1 to R18) and the integration notes for the chip
  team (`doc/integration.rst`; its figures name their runs, most of them the earlier build's); the specification's
  Power grid section gives both levels' grids, bump pads and sources with the scripts that draw them
- the reference model, the assembler and eight generated test cases
- the RTL of both levels at full size, frozen at commit d679b88; the testbench (twelve runs, about 20 s on RTL);
  coverage and mutants in CI
- constraints of both levels in both modes
- `make ci` passed (13 of 13, the gate clock check included) on a clean clone of commit d74abeb with an empty
  HOME, on 8 threads, and the CI run of `.ci/run` passed on commit 823bb51 (1,686 s); it was not run on the
  commits after it
- the tile's whole sign-off run passed again on commit 2c1b730 (tile-final-8: SIGNOFF PASS, 29 checks, setup
  +6.2 ps, hold +10.2 ps, 45 minutes on 4 threads beside the top's ECO), as on d74abeb (tile-final-7)
- the tile on this commit's flow: its route stage repairs slew 10% inside the limit, its ECO (three buffers and one
  SLVT swap) routes only its 23 nets in 9.8 minutes, and its whole sign-off run passes (tile-final-6: SIGNOFF PASS,
  29 checks, setup +6.2 ps, hold +10.2 ps, the outline goal of its locked limits at 14,053 um2); its hand-off set
  passes every check and prints its manifest (handoff-2)
- the top builds the same way twice on one machine: a second build (detB) gave databases equal byte for byte to
  rebuild-1's through global route, and the same 13,937 markers after the first detailed pass; the global route
  stage on 6 of the 15 processors gave the same database (`runs/rebuild.rst`)
- the clock tree stage splits every clock leaf over 45 ps (slow, placement estimate) before routing, so the clock
  split stage after the ECO is gone; the global route stage repairs setup 35 ps inside the period (trial ctsA:
  register clock pin slew 53.2 ps at global route against 114.0, setup +30.2 ps; `runs/top-cts.rst`)
- ECOs route only the nets they change, with every other wire held as special wiring (`scripts/eco_route.tcl`,
  `runs/eco-route.rst`); used by the tile's ECO (tile-eco-4) and by the top's (top-eco-5, top-eco-6), whose held
  route repeated to the marker at the pinned thread count
- the tile's views: the cause of the tile-edge hold error that flat timing showed is found and fixed
  (`runs/tile-views.rst`): the SDC's 5 fF output load was in every clock-to-output arc, each output had only its
  latest path, and the checks lost the constraints' derates; the top's flow no longer times the tiles' arcs at 0.80
  of their early delay
- the top reads the routed tile's own abstract and views from its floorplan on; the placement stage's abstract is
  `cgra_tile_early.lef`, for trials
- the floorplan check follows chains of buffers and inverters of any length (`runs/top-floorplan-check.rst`)
- `make handoff` copies each level's set, checks the LEF, Liberty and SDC against their sources, and prints a manifest
  with checksums when every check passes (`runs/handoff.rst`)
- `make signoff` runs the tile's sign-off beside the top's flow, keeps a level's passed run while its inputs are
  unchanged, and every stage logs its wall time to `build/stage_times.txt`

Open:

- the clean run: `make signoff` from a clean checkout of this commit has not been run to its end. The top's
  route on this commit's flow reached its ECO stage (below), so its Vt stage, finish, views, sign-off and own checks,
  the hand-off of the top, the comparison of every tile-boundary path between views and flat timing on the final
  top (`make own-tile-edge`, now one of the own checks), the per-instance drop table and release 1.0 wait for it
- the six-hour target for the whole rebuild is not met. On this machine (15 cores) the top's detailed route stage
  alone took 180 minutes in top-route-10 (first pass 62.6 minutes, second 76.8) and still left 413 markers, and
  the top's ECO and Vt stages, finish, views and sign-off follow it; the table of stage times will come from the
  clean run
- the 14 um of global-route wire by which rebuild-1 differed from the earlier machine's build: on one machine the
  top repeats exactly, the processor count is not the cause, and the earlier databases are gone, so the stage where
  the machines part was not found; that a differing build still reaches SIGNOFF PASS through the scripted ECO stages
  has not been shown
- the top's global route stage now routes the clock nets alone and holds them while the signals route, because the
  router's rip-up had moved the trunk into a staircase across the spine (top-route-9: taps 75 to 80 ps late, a
  register clock pin at 87.0 ps). On the same tree (top-route-10) the extracted worst register clock pin is 46.7 ps
  at the slow corner and the eight tile clock pins lie within 5.5 ps; but the detailed route left 413 markers after
  its 150-minute budget (180 minutes in all), and the extracted top fails setup by 34.1 ps (egress arbiter) and
  hold by 3.1 ps, with 148 slew violations on five nets. Its ECO (five slew buffers, seven Vt swaps, eight hold
  buffers, 64 nets) now routes its nets and the 233 nets of the route stage's markers among held wires: in
  top-eco-5 (commit 7ab9618) that took 169 minutes and left 26 markers (13 of them where clock nets cross the
  egress FIFO of column 1), and no database. top-eco-6 (commit d74abeb) repeated that first round to the marker and routed the 31 nets of
  the 26 markers in a second round; with six clock nets of the tree among them, its first pass took 70 minutes
  and left 2,150 markers, and the run was stopped. From commit 7d7d535 the first round is a stage of its own that
  saves `8_eco_round1.odb`, and the later rounds (`flow/top_eco_rounds.tcl`) keep clock nets held where a marker
  has another signal net; both ran only with a stand-in router on the tile. The first-round stage was started on
  this commit's flow (top-eco-7) and had not finished when this was written. So the top's ECO, Vt stage, finish,
  views and sign-off on this commit's flow are not done (`runs/top-route.rst`)
- the tile views' setup checks at the tile's inputs are scalars at zero input slew: with the routed top's wires
  (tile-views-4, top-route-10 before its ECO) they read setup up to 35.7 ps optimistic and hold up to 38.9 ps
  pessimistic at the slow corner against flat timing, on boundary paths whose worst flat setup slack is +447.9 ps;
  out of the tiles they stay within 8.6 ps, with the worst flat hold slack +0.28 ps (`runs/tile-views.rst`); the flat timing check (`scripts/own_flat_timing.tcl`) reads the tiles'
  SPEF with `-path`, which leaves every net across a tile's edge without its wire, so its earlier figures at the
  tiles' edges (own-checks-5) were timed without those wires
- the router's `check_drc` lists markers that the router itself and sign-off's DRC pass (480 in the tile's route
  stage database, 8 more after the tile's ECO route); the ECO lists them and leaves them to sign-off's DRC
- weaknesses: the top's size (34,768 cells against the plan's 16,500, most of it in the flop-array FIFOs); two mutant
  survivors that sign-off's bench cannot show (`runs/top-mutants.rst`), the first of them caught only by the gate
  clock check that `make ci` runs beside sign-off; the scan shift simulation's flop
  models have no output delay; drc ran on 282 of the top's 1,410 windows (the sign-off's sampling); both SDC files
  source the sign-off installation's `sdc.tcl`, so the hand-off SDC cannot be read without it; the tile's hand-off
  netlist keeps its fill and tap cells, which have no timing view; the top's grid stage warns that it put no M6 to
  M7 via at 48 VSS crossings, all at x = 361.368 um where the column-3 tiles' straps begin (PDN-0110, on an
  intersection 4 nm wide), not examined further, though sign-off's grid and IR checks passed on the earlier build;
  the top's LEF has VDD and VSS pins only as small edge stubs, not at the M9 bump pads, so the chip team takes the
  bump sites from the bump list

## Building and testing

The tools are those of an ASAP7 OpenROAD installation: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and Tcl, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the ASAP7
platform files, which are read in place. Sign-off is the `signoff` command, which the project needs and does not
contain. Nothing else is installed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model, assembler and case checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bench again with the gate clock check, the flow through the tile's placement and the top's synthesis, the floorplan check, and `signoff run --early` at both levels |
| `make synth` | synthesis of both levels |
| `make tile-place`, `make top-place` | the flow of each level through detailed placement |
| `make top-groute`, `make top-route` | the top's global route with its repair and port buffers, and its detailed route in single steps (the router's two first passes, then repair passes at the markers) |
| `make top-eco`, `make top-vt` | the top's ECO on the routed database (repair, then only the changed nets routed, every other wire held) and the Vt stage on the ECO's extracted parasitics (swaps between twins of one footprint, no wire changes) |
| `make tile-final`, `make top-final` | each level to GDS, through the route and ECO stages |
| `make tile-views`, `make top-views` | the views of each level, one corner a session |
| `make handoff-tile`, `make handoff-top`, `make handoff` | the hand-off set of a level or of both (GDS, database, LEF, Liberty and SPEF per corner, netlist, SDC of both modes) copied to `build/handoff` from what the flow built, checked against its sources, with `manifest.sha256` printed when every check passes |
| `make own-checks` | the project's own checks, on what the flow and sign-off have built |
| `make signoff` | every level from a clean checkout to GDS, the tile's sign-off run beside the top's flow, then the top's sign-off run, the hand-off and the project's own checks; run again, it resumes from the last finished stage and keeps a passed sign-off run whose inputs are unchanged |

`build/` holds every product and is not committed. A stage reruns when the content of its inputs changes, not their
dates, and each stage appends its start and end to `build/stage_times.txt`. `NUM_THREADS` (8) and the top's
`TOP_THREADS` (12) are pinned, so that runs repeat exactly: on one machine two builds of the top were equal through
the first detailed pass, and on another machine the tile repeated exactly while the top's global route differed by
14 um of wire (`runs/rebuild.rst`).
