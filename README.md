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

The finished top of run rebuild-5 (files of commit 74bdf00). The tile's and the placed top's pictures are in
`doc/figures`.

**Status.** Run rebuild-5 built both levels from an empty build folder and signed them off: the tile
(tile-final-13, SIGNOFF PASS, 28 checks, on the files of commit 6623b87, whose tile stages and sign-off
configuration are those of 74bdf00) and the top (top-signoff-10, SIGNOFF PASS, 29 checks, files of commit 74bdf00),
both with `--record` (`runs/signoff.csv`); every own check passed (own-checks-9) and both hand-off sets passed their
checks and printed their manifests (handoff-6). It holds the distributor's start alignment after a paused round
(commit a84ab3a, the one RTL change since the freeze), the sustained workload with one sample in every cycle and the
power window that power and IR take, the pass file of `make signoff` kept on SIGNOFF PASS alone, the top's ECO
rounds each in a process of its own, and a slew stage after the Vt swap. The top's first sign-off run
(top-signoff-9) failed on one slew pin; the slew stage (commit 74bdf00) was written for it, and that stage and the
ones after it ran again. The stages ran as make targets in turn, not as one `make signoff`, and the release bars
were not run. Release 1.0 (tag `v1.0`, run rebuild-3 of commit bef200b) is the earlier signed-off block, without
the start alignment fix.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst`, and what chip integration needs is in `doc/integration.rst`. Run records are in `runs/`, with
the table of runs in `runs/runs.csv`, and `runs/signoff.csv` holds the figures of the last recorded sign-off run.

## Targets and results

All figures come from run rebuild-5 (`runs/rebuild.rst`): the tile's from its whole sign-off run tile-final-13, the
top's from its whole sign-off run top-signoff-10 (files of commit 74bdf00), and the own checks of that run
(own-checks-9). The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV (hold at FF too).

| Target | Specification | Tile | Top | Runs |
|---|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps), 30 ps setup uncertainty | +6.2 ps at the slow corner, extracted | +43.1 ps at SS, +150.3 ps at TT, +188.6 ps at FF, extracted; flat with every tile's netlist +6.2 ps at SS | tile-final-13, top-signoff-10, own-checks-9 |
| hold | met at FF with 8 ps uncertainty | +10.2 ps, extracted | +2.2 ps at FF, +9.4 ps at TT, +3.6 ps at SS, extracted, both modes | tile-final-13, top-signoff-10 |
| AHB-Lite clock | 400 MHz, asynchronous, 75 ps uncertainty | n/a | met, extracted (setup and hold; 122 crossings listed and passed) | top-signoff-10 |
| scan shift | 100 MHz | timed in sign-off (shift mode), every chain shifted in simulation | 36 chains shifted in simulation in the final netlists (10,518 shifts); shift mode timed and met (+554.8 ps setup at SS) | tile-final-13, own-checks-8, top-signoff-10 |
| throughput | 1000 samples per kcycle of the sustained run | 1000, every overflow and drop flag clear | (same bench): 20,160 samples in the 20,160 cycles of the measured window | bench `+test=workload` |
| DFE, egress, AHB-Lite budgets | 660 ps, 460 ps, 1.1 ns from the mean clock arrival | n/a | met, extracted; port registers within 28.8 ps of the mean `clk` arrival of 518.3 ps (slow; clocks check passed) | top-signoff-10 |
| clock slew | 60 ps at TT | met | met at every register clock pin (clocks check passed, 41.2 ps) | tile-final-13, top-signoff-10 |
| slew, capacitance | the kit's limits (320 ps at SS) | met | met (worst 307.3 ps at SS); top-signoff-9 had read 349.2 ps at `scan_in[8]`'s load before the slew stage | top-signoff-10 |
| Vt mix | SLVT at most 28% of cells | 0.24% | 1.10% of the top's own cells, 0.37% of the array | own-checks-9 |
| tile outline | 1:1.2 at 48% | 108.432 x 129.600 um (1:1.195), 47.8% routed | n/a | tile-final-13 |
| pins and layers | tile ports on the spine edge, signals through M6; top signals through M7, M8 and M9 power only | 403 pins on M5 at the spine edge, signals on M2 to M6 | DFE west, egress east, AHB-Lite and scan north, every port buffered; routed on M2 to M7, no router marker, wire 566,647 um | tile-final-13, top-signoff-10 |
| top floorplan | two rows of four around a spine, channels at most 12 um | n/a | die 468.720 x 299.430 um, channels 11.664 um, spine 40.230 um | top-signoff-10 |
| supply | bumps on a 50 um pitch, VDD and VSS alternating | grid of M1 and M2 rails, M5 and M6 straps | 60 bump pads in a checkerboard, each three 3 um M9 bars across a 16 um square, joined by the net's straps | top-grid-5 |
| static IR | 3% per rail in every tile instance at 1.25 times peak; 0.4% in the tile at the workload | 0.348% (VDD), 0.334% (VSS) at 22.63 mW | worst 1.45% (u_tile1, VSS) at 1.25 times the sustained workload, the top's drop at the instance pins plus the tile's own (table in the specification's Power grid section); 0.83% at the top alone in sign-off, at 192.2 mW | own-checks-9, tile-final-13, top-signoff-10 |
| DRC and LVS | no class of error beyond a stock block's | clean | DRC passed (282 of 1,410 windows, no rule beyond a stock block's); LVS passed (metal traced to every pin) | tile-final-13, top-signoff-10 |
| size | about 23,000 cells per tile, 16,500 at the top | 25,586 synthesized, 27,340 placed | 34,775 synthesized (size check passed), 39,850 in the finished top | tile-final-13, top-signoff-10 |
| function | bench, coverage and mutants | 12 of 12 runs pass; coverage and mutants pass | 12 of 12 runs pass (16 items); lines 99.0%, branches 98.5%; mutants 93.3% (28 of 30) and 100% in control; gate-level simulation passed; rtl check passed | tile-final-13, top-signoff-10 |

## Status

Closed at this commit:

- rebuild-5 signed off at both levels (tile-final-13, top-signoff-10: setup +43.1 ps at SS, hold +2.2 ps at FF,
  192.2 mW, 566,647 um of wire, drop 0.83% at the top, DRC and LVS passed), own-checks-9 and handoff-6 passed, and
  `signoff/pending` is empty
- a slew stage after the Vt swap (`flow/top_slew.tcl`, `make top-slew`): top-signoff-9 had failed on one pin,
  `wire8383/A`, the one load of the north port `scan_in[8]`, at 349.2 ps against 320 ps at SS, because the ECO's
  incremental global route kept the net off M7 over the tiles (218 um along the die's top edge on M6 and down the
  edge of `u_tile1` on M5) and no stage timed slew after the ECO's route. The stage gives such a net guides straight
  down M7 and routes it again among the held wires, and `scripts/top_slew_check.tcl` fails on any pin over the
  limit after it (it failed on the database before the stage)
- the start alignment of tiles after a round that pauses across their start boundary (commit a84ab3a): a tile
  started at a boundary begins with the first round opened at or after it, for a mark of any age and across later
  boundaries, and running tiles keep their slot bits. The bench's `+test=start_pause` (14 variants: pauses after
  tags 0 to 6, marks up to 200 cycles old, a round held across a second boundary, tiles running across the pause)
  fails on the previous RTL (54 checks) and passes. The specification's Distributor section and the interface's DFE
  input section give the rule
- power and IR at the peak workload: `+test=workload` streams one sample in every cycle across the slot boundaries,
  and power and IR take its measured window (21,700 to 42,222 ns, 20,160 cycles, `[power]` in both sign-off
  configurations, held to the run's markers by `scripts/check_power_window.py` in CI); the throughput figure counts
  per cycle of that window (1000). On rebuild-5 the tile takes 22.63 mW (19.56 over the whole run), the block 192.2 mW,
  and the worst drop per tile instance at 1.25 times is 1.45% of the 3% limit (own-checks-9)
- `make signoff` keeps a level's pass file only when the verdict line is SIGNOFF PASS (`scripts/signoff_level.sh`);
  the CI step `signoff_pass_file` runs it against a stand-in for each verdict and fails on the previous rule
- the documents: the AHB-Lite master must drive IDLE while `hresetn` is low; a `SLOT_LEN` below 63 reads back as
  written and a length the slot has passed ends it at once; the egress arbiter writes a register of its own, and 11
  words of one tile can wait with `egr_ready` low
- the top's ECO rounds run each round in an OpenROAD process of its own (`scripts/top_eco_rounds.sh`), and from the
  third round on route the clock nets of a marker as well; in rebuild-5 no round stopped on DRT-1231, and the third
  round left no marker
- `make ci` passed (15 of 15) on a clean clone of commit 6623b87 with an empty HOME, on 3 threads beside rebuild-5's
  route stage (1,437 s), and on a clean clone of commit 9c91bff with an empty HOME on 8 threads (1,283 s); this
  commit changes the README and the run records only
- release 1.0: one commit (bef200b) built from an empty build folder by `make signoff` and signed off at both
  levels (rebuild-3): tile-final-10 (SIGNOFF PASS, 28 checks, the lock check applicable and passing; setup +6.2 ps,
  hold +10.2 ps, every figure as rebuild-2's) and top-signoff-8 (SIGNOFF PASS, 29 checks; setup +19.9 ps at SS,
  hold +3.5 ps at FF, 164.98 mW, 535,886 um of wire, IR 0.91% at the top, DRC and LVS passed), both with
  `--record` (`runs/signoff.csv`); the release bars in runs of their own (tile 29 checks, top 30 checks); every own
  check (own-checks-7); and `signoff/pending` is empty
- the six-hour target: rebuild-3 took 3 hours 57 minutes from the empty folder to the last own check, the 9 minutes of the
  stopped first start included (stage table in `runs/rebuild-3-stages.rst`; the tile to its views 40.2 minutes, the
  top from its floorplan to its models 137.5, 8.7 of them in the stopped route stage, the top's sign-off 39.1 at 8
  threads beside its release run, hand-off and own checks 19.9)
- the top's hand-off: its Liberty views were optimistic on clock-to-output arcs (`ahb_hrdata[9]` 5.2 to 7.5 ps at
  19.8 fF, up to 70 ps at 92 fF) because OpenSTA's model writer moves an output's arrival by the driver cell's
  lumped table and leaves out the resistance of the port's wire in front of the load (the host-edge outputs run
  about 130 um from the spine's rows to the north edge). The model stage now times every clock-to-output table
  point on the extracted net with that load on the port (`scripts/top_model_outputs.tcl`); both levels' sets pass
  every check and print their manifests (handoff-4: top within 0.4 ps on its output arcs)
- the route and ECO stages stop their repair steps after a count of steps (`TOP_ROUTE_STEPS`, `TOP_ECO_STEPS`,
  `TOP_ECO_ROUND_STEPS`, 25 each, the whole repair schedule), not after minutes of wall clock, so that the machine's
  speed no longer decides how many steps run; rebuild-3's route stage ran the same eight steps to no marker
- the cause of the top's build-to-build difference is found, inside OpenROAD (`runs/rebuild.rst`, rebuild-3):
  `optimize_mirroring` sorts the nets' boxes with an unstable sort from a hash map keyed by the nets' addresses, so
  it settles ties in an order that follows the memory allocator. Two further runs of the clock tree stage from one
  database were equal byte for byte through detailed placement and differed after that step in one flop's
  orientation; rebuild-3 differs from rebuild-2 in one hold buffer's orientation from the tree on. This differing
  build reached SIGNOFF PASS through the scripted stages with no hand step
- that cause removed from the top's flow (5d3d0a0): the placement, scan and clock tree stages mirror cells by
  `scripts/ordered_mirroring.tcl`, the same greedy pass in an order that depends on the design alone (nets by
  half-perimeter, then by name), with the same gain (1.44%, 1.27% and 1.37% of half-perimeter). Runs detD1 and
  detD2 and rebuild-4 gave byte-equal top databases from floorplan through global route (577,651 um of signal wire,
  366,791 vias), and detD1 and rebuild-4 the same 24,381 markers after the router's first pass
- rebuild-2 (`runs/rebuild.rst`): both levels built from an empty build folder on this machine and signed off
  (tile-final-9, top-signoff-7), every own check passed (own-checks-6)
- two faults that only a clean build shows, fixed: the top's finish stamp did not wait for the tile's abstract and
  GDS (and a clean build would have streamed the top without the tile's layout), and the top's typical model did
  not wait for the tile's typical view; the hand-off Liberty check no longer stops on the path of `rst_n`
- the specification, the interface document, the review table (R1 to R18) and the integration notes for the chip
  team (`doc/integration.rst`; its figures name their runs, most of them the earlier build's); the specification's
  Power grid section gives both levels' grids, bump pads and sources with the scripts that draw them
- the reference model, the assembler and eight generated test cases
- the RTL of both levels at full size, frozen at commit d679b88 and changed since only by commit a84ab3a; the
  testbench (twelve runs, about 23 s on RTL); coverage and mutants in CI
- constraints of both levels in both modes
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

- one `make signoff` from an empty build folder to SIGNOFF PASS at both levels: rebuild-5 ran the stages as make
  targets in turn and needed the slew stage written between its two top sign-off runs; the release bars
  (`--release`) were not run on rebuild-5
- the router's DRT-1231 in the ECO's held route: every stop came in the second or a later held route of one OpenROAD
  process, and each round now runs in a process of its own; the cause inside the router was not traced
- the tile's placement and clock tree stages still call `optimize_mirroring`, with the same tie order; the tile has
  repeated byte for byte in every build on these machines (rebuild-1 to rebuild-5), which shows no tie there but does
  not rule one out
- the tile views' setup checks at the tiles' inputs are scalars at zero input slew: on the top of rebuild-5 they read
  setup up to 46.3 ps optimistic (slow) and 37.9 ps (fast) against flat timing, at `u_tile7/cfg_wdata[206]`, beyond
  the 38 ps and 29 ps margins that the integration notes derived from rebuild-2, and hold up to 1.3 ps optimistic
  out of the tiles (own-tile-edge, own-checks-8 and own-checks-9); flat timing of that top met setup (+6.2 ps slow); the flat timing check
  (`scripts/own_flat_timing.tcl`) reads the tiles' SPEF with `-path`, which leaves every net across a tile's edge
  without its wire
- the router's `check_drc` lists markers that the router itself and sign-off's DRC pass (480 in the tile's route
  stage database, 8 more after the tile's ECO route); the ECO lists them and leaves them to sign-off's DRC
- weaknesses: the top's size (34,775 cells against the plan's 16,500, most of it in the flop-array FIFOs); two mutant
  survivors that sign-off's bench cannot show (`runs/top-mutants.rst`), the first of them caught only by the gate
  clock check that `make ci` runs beside sign-off; the scan shift simulation's flop
  models have no output delay; drc ran on 282 of the top's 1,410 windows (the sign-off's sampling); both SDC files
  source the sign-off installation's `sdc.tcl`, so the hand-off SDC cannot be read without it; the tile's hand-off
  netlist keeps its fill and tap cells, which have no timing view; the top's grid stage warns that it put no M6 to
  M7 via at 48 VSS crossings, all at x = 361.368 um where the column-3 tiles' straps begin (PDN-0110, on an
  intersection 4 nm wide), not examined further, though sign-off's grid and IR checks passed (top-signoff-10);
  the top's LEF has VDD and VSS pins only as small edge stubs, not at the M9 bump pads, so the chip team takes the
  bump sites from the bump list

## Building and testing

The tools are those of an ASAP7 OpenROAD installation: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and Tcl, with `$FLOW_HOME` pointing at OpenROAD-flow-scripts for the ASAP7
platform files, which are read in place. Sign-off is the `signoff` command, which the project needs and does not
contain. Nothing else is installed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model, assembler and case checks, the pass-file rule of `make signoff` against a stand-in, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the power window against the sustained run's markers, the bench again with the gate clock check, the flow through the tile's placement and the top's synthesis, the floorplan check, and `signoff run --early` at both levels |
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
`TOP_THREADS` (12) are pinned. The tile repeats byte for byte, and from commit 5d3d0a0 the top
does through global route and the router's first pass (rebuild-4; rebuild-3 had differed from rebuild-2 by one
buffer's orientation from the clock tree on, through `optimize_mirroring`; `runs/rebuild.rst`). `scripts/fingerprint.sh BUILD` prints the MD5
of every stage product; `runs/rebuild-2-fingerprints.txt` to `runs/rebuild-5-fingerprints.txt` are its
output for those runs.
