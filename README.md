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

The finished top of run rebuild-3 (commit bef200b). The tile's and the placed top's pictures are in `doc/figures`.

**Status.** Release 1.0 (tag `v1.0`), built and signed off by run rebuild-3: `make signoff` of commit bef200b on a
clean clone in an empty build folder gave SIGNOFF PASS for the tile (tile-final-10, 28 checks) and for the top
(top-signoff-8, 29 checks), with `--record`; the release bars passed on both levels (`signoff run --release`: tile
29 checks, top 30 checks); every own check passed (own-checks-7); and both hand-off sets passed every check and printed
their manifests (handoff-4). The run took 3 hours 57 minutes from the empty folder, under the six-hour target, but its
`make signoff` was started twice: the first start passed `--release` with `--record`, which the tool refuses, and
was stopped after 59 minutes and started again with `--record`, resuming from the last finished stage. The
tagged commit differs from bef200b only in records, documents and the records' table script.

Since the tag, the top's flow changed in two places, and this commit's flow has not been through a whole sign-off of
the top. Commit 5d3d0a0 mirrors cells in a fixed order (`scripts/ordered_mirroring.tcl`) in place of OpenROAD's
`optimize_mirroring`, whose ties follow memory addresses: three builds of the top then agreed byte for byte through
global route and two of them in the first detailed pass (runs detD1, detD2, rebuild-4). Run rebuild-4, `make
signoff` of 5d3d0a0 from an empty build folder, passed the tile's sign-off (tile-final-11, byte for byte as
rebuild-3) but stopped after 3 hours 14 minutes in the top's ECO rounds, where the router stopped with DRT-1231 (a
pin without access point). Commit 3e76b9c runs such a round again with that pin's net routed as well; `make
signoff` was started again on it in the same folder, and that run was still in the ECO rounds when this commit was
written, so rebuild-4 has no top sign-off (`runs/rebuild.rst`).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst`, and what chip integration needs is in `doc/integration.rst`. Run records are in `runs/`, with
the table of runs in `runs/runs.csv`, and `runs/signoff.csv` holds the figures of the last recorded sign-off run.

## Targets and results

The RTL is that of commit d679b88, frozen (see the specification's Verification section). All figures come from run
rebuild-3 (`runs/rebuild.rst`), `make signoff` of commit bef200b: the tile's from its whole sign-off run
tile-final-10, the top's from its whole sign-off run top-signoff-8, and the own checks of that run (own-checks-7). The targets are the specification's, at SS, 0.63 V, 100 C with 5%
OCV (hold at FF too).

| Target | Specification | Tile | Top | Runs |
|---|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps), 30 ps setup uncertainty | +6.2 ps at the slow corner, extracted | +19.9 ps at SS, +150.3 ps at TT, +191.1 ps at FF, extracted | tile-final-10, top-signoff-8 |
| hold | met at FF with 8 ps uncertainty | +10.2 ps, extracted | +3.5 ps at FF, +9.2 ps at TT, +5.9 ps at SS, extracted, both modes | tile-final-10, top-signoff-8 |
| AHB-Lite clock | 400 MHz, asynchronous, 75 ps uncertainty | n/a | met, extracted (setup and hold; 122 crossings listed and passed) | top-signoff-8 |
| scan shift | 100 MHz | timed in sign-off (shift mode), every chain shifted in simulation | 36 chains shifted in simulation in the final netlists (10,497 shifts); shift mode timed and met (+596.7 ps setup at SS) | tile-final-10, own-checks-7, top-signoff-8 |
| throughput | 1000 samples per kcycle | 1000, every overflow and drop flag clear | (same bench) | bench `+test=workload` |
| DFE, egress, AHB-Lite budgets | 660 ps, 460 ps, 1.1 ns from the mean clock arrival | n/a | met, extracted; DFE registers -0.1 to +4.1 ps and egress registers -14.9 to -10.7 ps about the mean arrival of 515.6 ps (slow; clocks check passed) | top-signoff-8 |
| clock slew | 60 ps at TT | met | met at every register clock pin (clocks check passed, 34.5 ps); 45.7 ps at the slow corner in the flow's extracted timing | tile-final-10, top-signoff-8 |
| Vt mix | SLVT at most 28% of cells | 0.24% | 0.44% of the top's own cells, 0.27% of the array | own-checks-7 |
| tile outline | 1:1.2 at 48% | 108.432 x 129.600 um (1:1.195), 47.8% routed | n/a | tile-final-10 |
| pins and layers | tile ports on the spine edge, signals through M6; top signals through M7, M8 and M9 power only | 403 pins on M5 at the spine edge, signals on M2 to M6 | DFE west, egress east, AHB-Lite and scan north, every port buffered; routed on M2 to M7, no router marker, wire 535,886 um | tile-final-10, top-signoff-8 |
| top floorplan | two rows of four around a spine, channels at most 12 um | n/a | die 468.720 x 299.430 um, channels 11.664 um, spine 40.230 um | top-signoff-8 |
| supply | bumps on a 50 um pitch, VDD and VSS alternating | grid of M1 and M2 rails, M5 and M6 straps | 60 bump pads in a checkerboard, each three 3 um M9 bars across a 16 um square, joined by the net's straps | top-grid-5 |
| static IR | 3% per rail in every tile instance at 1.25 times peak; 0.4% in the tile at the workload | 0.326% (VDD), 0.311% (VSS) at 19.6 mW | worst 1.28% (u_tile1, VSS) at 1.25 times the workload, the top's drop at the instance pins plus the tile's own (table in the specification's Power grid section); 0.91% at the top alone in sign-off | own-checks-7, top-signoff-8 |
| DRC and LVS | no class of error beyond a stock block's | clean | DRC passed (282 of 1,410 windows, no rule beyond a stock block's); LVS passed (metal traced to every pin) | tile-final-10, top-signoff-8 |
| size | about 23,000 cells per tile, 16,500 at the top | 25,586 synthesized, 27,340 placed | 34,768 synthesized (size check passed), 38,827 in the finished top | first synthesis, tile-final-10, top-signoff-8 |
| function | bench, coverage and mutants | 12 of 12 runs pass; coverage and mutants pass | 12 of 12 runs pass; lines 98.8%, branches 98.3%; mutants 93.3% (28 of 30) and 100% in control; gate-level simulation passed; rtl check passed | tile-final-10, top-signoff-8 |

## Status

Closed at this commit:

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
- the RTL of both levels at full size, frozen at commit d679b88; the testbench (twelve runs, about 20 s on RTL);
  coverage and mutants in CI
- constraints of both levels in both modes
- `make ci` passed (13 of 13, the gate clock check included) on a clean clone of commit 5d3d0a0 with an empty HOME,
  on 3 threads beside rebuild-4 (1,285 s); the CI run of `.ci/run` passed on commit 7634f94 (777 s). Neither was
  run on 3e76b9c or on this commit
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

- one `make signoff` from an empty build folder to SIGNOFF PASS at both levels: rebuild-3 needed two starts (its
  first start's flags were refused by the sign-off tool), and rebuild-4 stopped in the top's ECO rounds at the
  router's DRT-1231 after 3 hours 14 minutes; its second start, on 3e76b9c, had not ended when this commit was
  written. The top of this commit's flow (ordered mirroring, DRT-1231 retry) has no sign-off run; the signed-off
  top is rebuild-3's, of commit bef200b
- the router's DRT-1231 in the ECO's held route: it named pins 50 um and more from the one net being routed, on nets
  that no round had changed; the cause inside the router was not traced, and each retry costs about 15 minutes
- the tile's placement and clock tree stages still call `optimize_mirroring`, with the same tie order; the tile has
  repeated byte for byte in every build on this machine (rebuild-1 to rebuild-4), which shows no tie there but does
  not rule one out
- the tile views' setup checks at the tiles' inputs are scalars at zero input slew: on the finished top they read
  setup up to 37.1 ps optimistic (slow) and 28.3 ps (fast) against flat timing, and hold up to 1.5 ps optimistic out
  of the tiles (own-tile-edge, own-checks-7); the integration notes give the margins; the flat timing check
  (`scripts/own_flat_timing.tcl`) reads the tiles' SPEF with `-path`, which leaves every net across a tile's edge
  without its wire
- the router's `check_drc` lists markers that the router itself and sign-off's DRC pass (480 in the tile's route
  stage database, 8 more after the tile's ECO route); the ECO lists them and leaves them to sign-off's DRC
- weaknesses: the top's size (34,768 cells against the plan's 16,500, most of it in the flop-array FIFOs); two mutant
  survivors that sign-off's bench cannot show (`runs/top-mutants.rst`), the first of them caught only by the gate
  clock check that `make ci` runs beside sign-off; the scan shift simulation's flop
  models have no output delay; drc ran on 282 of the top's 1,410 windows (the sign-off's sampling); both SDC files
  source the sign-off installation's `sdc.tcl`, so the hand-off SDC cannot be read without it; the tile's hand-off
  netlist keeps its fill and tap cells, which have no timing view; the top's grid stage warns that it put no M6 to
  M7 via at 48 VSS crossings, all at x = 361.368 um where the column-3 tiles' straps begin (PDN-0110, on an
  intersection 4 nm wide), not examined further, though sign-off's grid and IR checks passed (top-signoff-8);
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
`TOP_THREADS` (12) are pinned. The tile repeats byte for byte, and from commit 5d3d0a0 the top
does through global route and the router's first pass (rebuild-4; rebuild-3 had differed from rebuild-2 by one
buffer's orientation from the clock tree on, through `optimize_mirroring`; `runs/rebuild.rst`). `scripts/fingerprint.sh BUILD` prints the MD5
of every stage product; `runs/rebuild-2-fingerprints.txt`, `runs/rebuild-3-fingerprints.txt` and `runs/rebuild-4-fingerprints.txt` are its
output for those runs.
