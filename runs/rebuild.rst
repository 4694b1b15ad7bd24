Rebuild from the committed files
================================

Every result in this repository had been built on an earlier build machine. rebuild-1 builds them again on a new
one (15 cores, 47 GB) from an empty ``build/``, by the one command that rebuilds everything::

   make signoff        # tile-final tile-views tile-scan-sim top-final top-views handoff, then signoff run on
                       # each level and make -k own-checks

started at commit 28b1239 (the flow files are the same at every later commit named here). Thread counts are the
pinned ones: 8 for the tile's stages, 12 for the top's. Each stage's figures are compared with those of the run
that the records name for it.

rebuild-1
---------

Run beside it: ``make ci`` on a clean clone for its first 24 minutes, and, from 12:01 to 12:26, a second ``make``
of the top's stages started by mistake with the target ``top-scan``, which needs the tile's final views and so
began a second detailed route of the tile in the same folder. That second route was stopped before it wrote
anything but the route log, which both runs wrote to; the tile's route log is therefore mixed, and the tile's
detailed route took 46.7 minutes instead of 27.5 on the loaded machine. The first route's database is the one the
flow went on with. The top's placement was made by that second ``make`` (``make top-scan`` builds it first) from the
same files.

.. list-table:: Stage figures, rebuild-1 against the runs on the earlier machine
   :header-rows: 1

   * - Stage
     - rebuild-1
     - Earlier run
     - Same
   * - tile synthesis
     - 25,586 cells
     - 25,586 (first synthesis)
     - yes
   * - tile placement
     - +38.3 ps, 24,112 cells, 45.6%
     - tile-place-6
     - yes
   * - tile clock tree
     - +18.1 ps setup, +12.3 ps hold (fast), skew 55.0 / 31.5 ps
     - tile-cts-6
     - yes
   * - tile global route
     - +1.8 ps setup, +10.4 ps hold (fast), 27,335 cells
     - tile-route-6
     - yes
   * - tile detailed route
     - no marker, wire 220,398 um
     - tile-route-6
     - yes
   * - tile ECO
     - INVx1 to INVx2 on ``u_shift1``, every net routed again: no marker, wire 219,805 um, +0.4 / +9.5 ps
     - tile-eco-2
     - yes
   * - top synthesis
     - 34,768 cells
     - top-place-10's netlist
     - yes
   * - top placement
     - +11.4 ps, 35,132 cells, 0.1% SLVT
     - top-place-10
     - yes
   * - top clock tree
     - +10.9 ps setup, -2.2 ps hold (slow, before the route stage's repair)
     - top-cts-7
     - yes
   * - top global route
     - no overflow, +7.0 ps setup, +5.0 ps hold (fast), 235 slew and 321 hold buffers, nine port buffers, 39,869
       cells; wire 650,480 um after the first global route
     - top-route-8-global: the same figures, but 650,466 um of wire
     - no (14 um of wire)
   * - top detailed route, first pass
     - 13,937 markers, 77.2 minutes
     - top-route-8: 14,284 markers, 27.1 minutes
     - no

The tile repeated exactly, to the micron of wire. The top did not: its placement, clock tree and global route
gave the recorded slacks and cell counts, but the global route's wire differs by 14 um and the detailed route's
first pass by 347 markers. The step where the two builds first part could not be found, since the earlier
databases are gone and the records give the placement no finer figure than slack and cell count. The two machines
differ (this one has 2.0 GHz Xeon cores, and its stages took 1.7 to 2.8 times as long, partly beside other runs), so a numerical path in the
top's placement or global route that depends on the processor is one possible cause; it was not shown.

The top's detailed route was still in its second pass when this record was written, and the later stages (ECO,
clock split, Vt stage, finish, views, sign-off, own checks) have not run on the rebuild.

Tile sign-off on the rebuild (tile-final-5)
-------------------------------------------

``signoff run signoff/cgra_tile.toml -j 3 --out`` (a folder outside ``build/``) on the rebuilt tile, beside the
top's detailed route, 68.7 minutes::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures are those of tile-final-4: setup +0.501 ps at SS, hold +9.472 ps at FF, 19.556 mW, drop 0.326%, wire
219,879 um, 10,860 timed endpoints, 25,586 synthesized cells, mutants 93.3% (control 100%), lines 99.8% and
branches 98.9%; its record check compared them with ``runs/signoff.csv`` and passed (15 of 15 items).

Two builds of the top on one machine
------------------------------------

To find where rebuild-1 parted from the earlier build, the top was built a second time (run detB) from a clean
checkout of commit 3ba8cce, whose flow files are those of rebuild-1, into a build folder of its own on the same
machine, with the same tile (a copy of rebuild-1's) and the pinned 12 threads, beside other runs. Each stage's
output was compared with rebuild-1's byte for byte (``cmp``; an OpenROAD database holds no date), and where two
databases differed, their DEF files, less the date line, with ``diff``.

.. list-table:: Stage outputs, detB against rebuild-1
   :header-rows: 1

   * - Stage output
     - Same
   * - ``1_synth.v``
     - yes
   * - ``2_floorplan.odb``, ``3_pdn.odb``, bump list
     - yes
   * - ``5_place.odb``
     - no: one line of the DEF, the orientation of one flop
   * - ``6_scan.odb``, scan chain list
     - yes
   * - ``7_cts.odb``
     - yes
   * - ``8_groute.odb``
     - yes, 650,480 um of wire

The one difference is the orientation that ``optimize_mirroring`` gave a single flop at the end of placement::

   <     - u_egress/g_fifo\[5\].u_fifo/g_entry\[1\].word\[6\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 185652 138240 ) FN ;
   >     - u_egress/g_fifo\[5\].u_fifo/g_entry\[1\].word\[6\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 185652 138240 ) N ;

The step chose differently in the two runs from the same input. A tie of equal wire length, settled in an order
that changes from run to run, is the likely reason; it was not traced inside the tool. The scan stage replaces that flop by its scan twin and places it again, and
every later database is the same. The tile's stages from floorplan to clock tree, built a third time for the runs
below, gave databases equal to rebuild-1's byte for byte.

A stage that reads the machine's processor count would differ on another machine even at the pinned thread count.
The global route stage was therefore run once more from the same clock tree database with the process held to 6 of
the 15 processors (``taskset -c 0-5``, run detC). Its database equals rebuild-1's.

So on one machine the top repeats exactly through global route, and the tool's one run-to-run choice, the
mirroring tie, does not reach past the scan stage. The 14 um against the earlier machine's build must then come
from something that differs between the machines other than the processor count, such as a numerical path that
depends on the processor's instruction set. The earlier machine's databases are gone, so the stage where the two
builds parted cannot be found, and no fix can be tried against it.

The detailed router's first pass (row 0 of its schedule, every net, 12 threads) was then run on detB's global route
database, beside the tile's route and other runs. Its progress lines and its count equal rebuild-1's::

       Completing 20% with 1643 violations.
       ...
       Completing 100% with 9085 violations.
   [INFO DRT-0199]   Number of violations = 13937.
   pass0: 13937 markers, 103.8 min

The top's build therefore repeats exactly on one machine through the first detailed pass, at the pinned thread
count.

Stage times on this machine
---------------------------

Each flow stage now appends its start and end to ``build/stage_times.txt``. The times below come from the runs of
tile-route-7 to tile-final-6 and top-route-9, not from a clean build: most stages ran beside other runs (the top's
detailed route trial, the tile's sign-off, CI), and the top's detailed route, ECO, Vt stage, finish, views, sign-off
and own checks had not run when this was written. They show where the hours go; the clean run's table replaces them.

.. list-table:: Wall time of the stages, minutes
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - synthesis
     - under 1 (not logged)
     - about 1 (not logged)
   * - floorplan, grid, scan insertion
     - 0.3, 0.8, 0.2
     - 0.1, 3.4, 1.4 (scan after placement)
   * - placement, stitching
     - 5.0, 0.3
     - 5.6
   * - clock tree
     - 4.6
     - 5.1
   * - route (global route and repair, detailed route)
     - 88.0, beside the top's first detailed pass; 27.5 alone in rebuild-1
     - 16.8 for the global route; the detailed route took 77 to 104 minutes for its first pass in rebuild-1 and
       detB, beside other runs
   * - extraction, ECO
     - 0.5, 9.8
     - not run
   * - finish, three views
     - 2.5, 6.0 (one after the other)
     - not run
   * - sign-off
     - 39.8 at -j 4
     - not run (35 to 45 minutes in all on the earlier machine, runs top-signoff-3 to top-signoff-6)

rebuild-2: make signoff from an empty build folder on another machine
---------------------------------------------------------------------

The build machine was replaced again (15 cores of an AMD EPYC processor with AVX2 and FMA and no AVX-512, 47 GB,
Debian 13.6 with glibc 2.41, OpenROAD 26Q2, Yosys 0.69; the earlier machines' versions were not recorded). Every
product was gone, so ``make signoff`` ran on a clean clone in an empty ``build/``, with the pinned thread counts and
nothing else running but the probes named below. It stopped twice on faults of the Makefile that only a clean
build shows, each fixed and the run resumed with ``make signoff``:

- at commit 83e6227 it stopped at once: the top's finish stamp hashed the tile's abstract before anything had built
  it, and the tile's GDS was found by ``wildcard`` when make read its files, so a clean build would have streamed
  the top's GDS without the tile's layout. Commit 3577db5 makes the tile's abstract and GDS order-only
  prerequisites of that stamp, names the GDS always, and makes the stream script fail without it (seen failing on
  an empty name). The run started again at 3577db5;
- at 3577db5 it stopped after 176 minutes at the top's typical timing model, which reads the tile's typical view
  that no rule asked for. Commit c18b5b6 makes each corner's model depend on the tile's view of that corner.

Resumed at c18b5b6, ``make signoff`` built the tile's typical view and the top's models, and ran the tile's sign-off
again, since the committed files had changed. The top's sign-off was started by hand beside it (``make
signoff-top``) to save time; when ``make signoff`` reached its own call of the top's sign-off, the tool refused a
second run in the same folder, and the hand-started run judged the top while the tile's run was emptying and
rewriting its own folder. That run therefore failed two checks that read the tile's report: ``levels`` (no run of
the tile had judged its GDS at that moment) and ``record``, whose power of 8.53 mW is the top alone without the
tiles' runs. The own IR check failed for want of the top's report. These are faults of the way the run was
driven here, not of the design; the top's sign-off was run again alone (below). The hand-off set then showed a
fault of the project's Liberty check on the top (next section).

The flow stages of 3577db5 and c18b5b6 are the same files, and every stage ran once.

.. list-table:: Wall time of the stages in rebuild-2, minutes (``build/stage_times.txt``)
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - synthesis and constraint checks
     - under 1 (not logged)
     - under 1 (not logged), beside the tile's stages
   * - floorplan, grid, scan insertion
     - 0.1, 0.4, 0.1
     - 0.0, 1.5, 0.7 (scan after placement)
   * - placement, stitching
     - 2.5, 0.1
     - 2.4
   * - clock tree
     - 2.2
     - 2.5
   * - global route and repair
     - in the route stage
     - 3.1
   * - detailed route
     - 23.1 (with global route and repair)
     - 96.2
   * - extraction, ECO
     - 0.3, 3.9
     - 26.6 (first round), 3.5 (later rounds)
   * - Vt stage, finish, views
     - none, 0.8, 0.8 a corner (side by side)
     - 1.0, 0.6, 1.5
   * - sign-off
     - 19.7 at -j 4 beside the top's flow (20.4 when run again at c18b5b6)
     - 66 at -j 4 beside the tile's run and the own checks (failed two checks, see above); 34.9 at -j 8 alone
       (top-signoff-7)
   * - hand-off, own checks
     - hand-off of both levels about 7 (not logged); own checks 27 at three a time, beside the top's first sign-off
       run
     - (same)

From the empty folder to the top's views took 176.0 minutes (tile 34.8, top 141.2); with the sign-off runs, the
hand-off and the own checks the stages add up to about 4.6 hours (176 to the views, 66 for the top's sign-off at -j 4, about 35 for the hand-off and own checks; the
tile's sign-off runs beside the top's flow), under the six-hour target, but this is a sum of
stages run in three pieces, not one uninterrupted ``make signoff`` of one commit.

Figures against the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile repeated tile-route-7, tile-eco-4 and tile-final-8 exactly: 219,823 um of wire after its route stage with
no marker, the ECO's 23 nets routed with no marker, setup +6.2 ps (slow), hold +10.2 ps (fast), 27,340 cells, 0.2%
SLVT; its sign-off passed (SIGNOFF PASS, 28 checks; the lock check had no locked copy to compare with from the clean
clone's folder and was not applicable there, and passed when run from the working checkout, ``--only lock``, at
both levels).

The top's placement and tree gave top-route-9's figures (placement +72.0 ps, 34,837 cells, 0.0% SLVT; tree +7.2 ps
setup and -4.5 ps hold at the slow corner, seven leaves split), and top-route-10 ran on top-route-9's tree, so up to
the tree no figure differs. The global route does:

.. list-table:: Global route stage, top-route-10 (earlier machine) against rebuild-2
   :header-rows: 1

   * - Figure
     - top-route-10
     - rebuild-2
   * - clock nets alone
     - 44,080 um, held lines 33,159 um
     - 44,079 um, held lines 33,158.0 um
   * - signals: extra iterations, wire
     - 3, 572,297 um
     - 6, 576,990 um
   * - setup and hold slow before repair
     - -4.1, -15.2 ps
     - -2.3, -15.0 ps
   * - after one repair round: setup slow, hold slow and fast
     - +25.5, +5.0, +5.3 ps
     - +19.4, +5.0, +5.3 ps
   * - cells
     - 38,797
     - 38,814

So the top parted from the earlier machine's build again, at or before the clock nets' global route, with the
placement's and tree's recorded figures equal. Three probes ran the route stage's first global route again on
rebuild-2's tree database, each on three processors (``taskset``): with the stage's settings (A), with glibc's
choice of processor-specific code held to the x86-64-v2 level (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA,-AVX2,-AVX,...``,
B), and with 8 threads instead of 12 (C). All three gave 44,079 and 576,990 um. So on this machine neither the
libraries' processor-specific code paths nor the thread count changes the global route; what differs between the
machines (the processor, the operating system and its libraries, or the tool's build) was not found, since the
earlier databases are gone. ``scripts/fingerprint.sh`` now prints the MD5 of every stage product, and
``runs/rebuild-2-fingerprints.txt`` (generated by it, committed) holds rebuild-2's, so that the next machine can find
the first stage that differs.

The detailed route shows a second cause, in the flow: its repair steps stop on a wall-clock budget
(``TOP_ROUTE_BUDGET``, 150 minutes), so a faster machine runs more steps. Here the passes took 40% of
top-route-10's time, and the stage ran eight steps where top-route-10 ran three::

   droute: step 0 (7 0 3 8 0 8 0.95 1 true), 24155 markers, 24.7 min
   droute: step 1 (7 -2 3 8 8 8 0.95 1 true), 5100 markers, 54.3 min
   droute: step 2 (7 0 8 8 32 16 0.95 0 false), 459 markers, 70.7 min
   droute: step 3 (7 -1 8 8 32 16 0.95 0 false), 77 markers, 76.4 min
   droute: step 4 (7 -2 8 8 32 16 0.95 0 false), 27 markers, 80.3 min
   droute: step 5 (7 -3 8 8 32 16 0.95 0 false), 22 markers, 83.8 min
   droute: step 6 (7 -4 8 8 32 16 0.95 0 false), 22 markers, 87.2 min
   droute: step 7 (7 -5 8 8 32 16 0.95 0 false), 0 markers, 95.7 min

The route stage ended with no marker (top-route-10: 413 after its budget), 535,857 um of wire and 493,476 vias. The
ECO budgets (``TOP_ECO_BUDGET``, ``TOP_ECO_ROUND_BUDGET``) are of the same kind. A budget in steps instead of
minutes would make the number of steps the same on every machine; it was not changed here, because the change
reruns the top's route and ECO stages.

Extracted on the routed database (the ECO's first figures): setup -3.8 ps (slow), hold -2.4 ps (slow) and -4.1 ps
(fast), 82 slew violations, worst register clock pin slew 45.9 ps, tile clock pins 244.4 to 249.2 ps (slow). The
ECO inserted four slew buffers, resized twelve cells (eleven Vt swaps), swapped pins on one and inserted twelve
hold buffers, and routed the 70 changed nets among 39,272 held ones: 26 steps, 20.9 minutes, two markers left
(M2 shorts between ``u_bridge/net4435`` and ``net7698`` and between ``u_csr/_0436_`` and ``net7700``). Neither
marker had a clock net. The later rounds' stage routed those four nets again with everything else held: no
marker after four steps in 0.4 minutes, no antenna violation. The Vt stage swapped 41 cells to SLVT (setup +4.2 to
+16.6 ps). The finished top: setup +16.6 ps (slow), hold +6.3 ps (slow) and +2.8 ps (fast), 38,830 cells, 0.5%
SLVT, worst register clock pin slew 45.9 ps; mean clock latency 514.4 ps (slow) and 312.6 ps (fast), tile clock
pins 244.6 to 249.4 ps (slow), ``hclk`` 187.6 ps (slow); DFE registers -4.0 to +0.2 ps and egress registers -11.1
to -7.0 ps about the mean (slow). So this build, which differs from the earlier machine's from its global route on,
reached a routed, repaired top with no marker through the scripted stages, with no hand step.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The tile's sign-off passed at 3577db5 and again at c18b5b6 (tile-final-9; 19.7 and 20.4 minutes). The top's
sign-off, run again alone after the collision above (``signoff run signoff/cgra_top.toml -j 8 --record``, 34.9
minutes), passed::

   SIGNOFF PASS cgra_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures (top-signoff-7): setup +16.6 ps (SS), +146.0 ps (TT), +187.7 ps (FF); hold +6.3 ps (SS), +6.8 ps (TT),
+2.8 ps (FF), both modes; 164.98 mW with each tile at the 19.56 mW of its own run; 535,922 um of wire and 494,023
vias, no router marker; static drop 0.91% at the top alone; DRC on 282 of 1,410 windows with no rule beyond a stock
block's; 38,830 cells. ``--record`` wrote its 14 figures to ``runs/signoff.csv`` (cell area 6,601.5 um2 against
6,769.9, power 164.98 mW against 165.27, wire 535,922 um against 564,167 of top-signoff-6). Every own check passed
(own-checks-6, ``runs/own-checks.rst``), the tile's hand-off set passed with its manifest, and the top's failed its
Liberty check on one output arc (handoff-3, ``runs/handoff.rst``).

The release bars were then applied from the clean clone at commit b753843 to the same products, each level into a folder of its own
(``signoff run ... --release --out``): the tile passed (``SIGNOFF PASS cgra_tile: 28 passed``, 21.2 minutes at -j 4);
the top passed too (``SIGNOFF PASS cgra_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``,
37.9 minutes at -j 8 beside the tile's).

What rebuild-2 does not show: one uninterrupted ``make signoff`` of one commit within six hours.
rebuild-3: make signoff of one commit from an empty build folder
----------------------------------------------------------------

``make signoff`` ran on a clean clone of commit bef200b in an empty ``build/``, on the machine of rebuild-2, with the
pinned thread counts (8 for the tile's stages, 12 for the top's, 4 for the tile's sign-off run beside the top's
flow, 8 for the top's sign-off run). Commit bef200b changes two things in the flow against rebuild-2's: the route
and ECO stages stop their repair steps after a count of steps (25, the whole repair schedule) instead of after
minutes of wall clock, and the top's timing models have their clock-to-output tables timed on the extracted port
nets (hand-off, below). Neither reaches a database before the route stage.

The run was first started at 06:45:46 UTC with ``SIGNOFF_FLAGS="--release --record"``. The tool refuses that pair
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the tile's
sign-off run, beside the top's flow, ended at once. The make was stopped at 07:44 during the top's route stage
(eight minutes into it) and started again with ``SIGNOFF_FLAGS=--record``; it went on from the last finished stage
(the top's global route). The release bars were applied afterwards, each level in a run and folder of its own. So
rebuild-3 is one commit and one build folder with every flow stage run once, but its ``make signoff`` was started
twice: the first start's flags were wrong.

The top does not repeat: the cause is the tool's mirroring step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rebuild-3 repeated rebuild-2 on the same machine byte for byte (``scripts/fingerprint.sh``) through the tile's
finish and the tile's views, and through the top's synthesis, floorplan, grid, placement and scan stages. The top's
clock tree database (``7_cts.odb``) differs. The two stage logs are equal line for line, every figure of the tree,
the repairs, the 1,480 hold buffers and the legalization included (HPWL before mirroring 490,660.7 um in both),
except two lines of the last step, ``optimize_mirroring``::

   rebuild-2:  [INFO DPL-0020] Mirrored 17630 instances    [INFO DPL-0022] HPWL after 483932.5 u
   rebuild-3:  [INFO DPL-0020] Mirrored 17629 instances    [INFO DPL-0022] HPWL after 483932.2 u

The DEF files of the two databases (``write_def``, less the date line) differ in one line, the orientation of one
hold buffer::

   <     - hold7005 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 378 152010 ) S ;
   >     - hold7005 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 378 152010 ) FS ;

Probe ctsR: the clock tree stage was run twice more from rebuild-3's ``6_scan.odb`` with the stage's script and
settings on 3 threads, one run after the other, each writing its database after every step. The two runs' databases
are equal byte for byte after the tree, the leaf split, the balancing, ``repair_design``, the setup repair, the hold
repair and ``detailed_placement``, and differ after ``optimize_mirroring``: the same count (17,629) but one flop
(``u_egress/g_fifo[3].u_fifo/g_entry[1].word[23]``) N in one and FN in the other, and ``hold7005`` as in rebuild-2
in the first. Three runs of the stage gave three different choices. ``optimize_mirroring`` run alone on a
database read from a file, six times on 1 and 4 threads, gave the same result every time.

The step's source in OpenROAD (``src/dpl/src/OptMirror.cpp`` and ``OptMirror.h``) shows why: it keeps the nets'
boxes in a ``std::unordered_map`` keyed by ``dbNet*``, copies them into a list in the map's iteration order, which
follows the pointers' values, sorts that list by half-perimeter with ``std::ranges::sort``, which is not stable,
and then mirrors candidates greedily in that order. Among nets of equal half-perimeter the order therefore follows
where the memory allocator put the nets, which differs from run to run once earlier multi-threaded steps of the
same session have allocated memory; a freshly read database allocates the same way each time. This is the same
step that rebuild-1 found choosing differently at placement (one flop), and it is the likely reason of the
difference between rebuild-2 and the earlier machine's build, whose databases are gone.

The choice cannot be fixed from the flow's side without leaving the step out or running it in a session of its own
(a database read from a file, one thread), which changes every database after it; neither was tried here. The
difference reaches every later stage: the top's global route gave 576,987 um of signal wire and 366,279 vias
against rebuild-2's 576,990 um and 366,274 (clock nets 44,079 um in both), and the first detailed pass left 24,541
markers against 24,155. As the milestone asks of a difference the tool makes, the scripted stages then brought this
differing build to SIGNOFF PASS with no hand step (below).

Figures against rebuild-2
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile repeated rebuild-2 byte for byte through its finish and views (``runs/rebuild-3-fingerprints.txt``; its GDS
differs only in the stream's date). Its sign-off run, beside the top's route stage, passed with the lock check
applicable this time, since the clone stood beside the working checkout (tile-final-10)::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +6.2 ps (slow), hold +10.2 ps (fast), 219,844 um of wire, 19.56 mW, 14,053 um2, as tile-final-9. It took
22.3 minutes at 4 threads beside the top's route stage.

The top, from its clock tree on a different database (above):

.. list-table:: The top's stages, rebuild-2 against rebuild-3
   :header-rows: 1

   * - Figure
     - rebuild-2
     - rebuild-3
   * - global route: clock nets, signals, vias
     - 44,079 um, 576,990 um, 366,274
     - 44,079 um, 576,987 um, 366,279
   * - detailed route: markers after each step
     - 24,155, 5,100, 459, 77, 27, 22, 22, 0 (95.7 min)
     - 24,541, 5,387, 435, 112, 46, 5, 5, 0 (87.1 min)
   * - extracted on the routed top: setup (slow), hold (fast), slew violations
     - -3.8 ps, -4.1 ps, 82
     - -9.9 ps, -2.9 ps, 114
   * - ECO: slew buffers, resizes (Vt swaps), pin swaps, hold buffers; nets routed
     - 4, 12 (11), 1, 12; 70 nets, two markers after 26 steps in 20.9 min
     - 3, 12 (11), 2, 10; 67 nets, one marker after 26 steps in 15.9 min
   * - later ECO rounds
     - 4 nets, no marker, 3.5 min
     - 2 nets, no marker, 3.3 min
   * - Vt stage
     - 41 cells to SLVT, setup +16.6 ps
     - 36 cells to SLVT, setup +19.9 ps
   * - finished top: setup slow, hold slow and fast, cells, SLVT
     - +16.6, +6.3, +2.8 ps; 38,830; 0.5%
     - +19.9, +5.9, +3.5 ps; 38,827; 0.4%
   * - clock: mean latency slow and fast, register clock pin slew
     - 514.4 and 312.6 ps, 45.9 ps
     - 515.6 and 313.9 ps, 45.7 ps
   * - DFE and egress registers about the mean (slow)
     - -4.0 to +0.2 ps, -11.1 to -7.0 ps
     - -0.1 to +4.1 ps, -14.9 to -10.7 ps
   * - tile ``clk`` pins (slow), ``hclk`` mean (slow)
     - 244.6 to 249.4 ps, 187.6 ps
     - 242.1 to 253.6 ps, 186.7 ps

The route stage ran the same eight steps as in rebuild-2 and stopped at no marker, so the step limit that replaced
the wall-clock budget did not bind on this machine. The ECO's single marker (one net pair) was routed away by the
second round on its two nets.

Sign-off, release bars, hand-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within ``make signoff`` (``SIGNOFF_FLAGS=--record``), the top's sign-off run (top-signoff-8, 8 threads, 39.1 minutes
beside its release run) passed::

   SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +19.9 ps (SS), +150.3 ps (TT), +191.1 ps (FF); hold +5.9 ps (SS), +9.2 ps (TT), +3.5 ps (FF),
both modes; shift setup +596.7 ps (SS); 164.98 mW; 535,886 um of wire and 494,341 vias, no router marker; static
drop 0.91% (VDD) and 0.78% (VSS) at the top alone; DRC on 282 of 1,410 windows with no rule beyond a stock block's;
LVS passed; 39,007 placed cells, 211,641 at all levels. ``--record`` wrote both levels' figures to
``runs/signoff.csv``. The release bars, each level in a run and folder of its own (``signoff run ... --release
--out build/signoff-release/LEVEL``) on the same products: the tile passed (``SIGNOFF PASS cgra_tile: 29 passed``,
19.9 minutes at 4 threads beside the top's route stage), the top passed (``SIGNOFF PASS cgra_top: 30 passed; not
applicable: frozen, antenna, rebuilt, faults``, 35.7 minutes at 8 threads beside its sign-off run).

The hand-off (handoff-4, ``runs/handoff.rst``) passed every check at both levels and printed both manifests. Every own
check passed (own-checks-7, ``runs/own-checks.rst``). ``make signoff`` ended at 10:42:32 UTC, 3 hours 57 minutes
after the first start (stage table: ``runs/rebuild-3-stages.rst``, generated).

What rebuild-3 does not show: a single start of ``make signoff`` from the empty folder to its end, and a top that
builds the same way twice.

rebuild-4: the top repeats; one start of make signoff
-------------------------------------------------------

Mirroring in a fixed order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 5d3d0a0 replaces ``optimize_mirroring`` in the top's placement, scan and clock tree stages by
``scripts/ordered_mirroring.tcl``. It makes the same greedy pass as the tool: net boxes by decreasing half-perimeter,
the movable cells with a pin on a box's edge as candidates, each visited once, and a cell mirrored about its
vertical axis when that shortens the sum of its nets' half-perimeters; nets of more than 100 cell pins, supply and
special nets left out. Every order in it comes from the design alone: nets of equal half-perimeter by name, a net's
pins by cell and pin name, a cell's nets by name. A tie in the wire sum keeps the cell as it is. It gained what the
tool gained and took about 20 s a call::

   ordered_mirroring: 14161 cells mirrored, half-perimeter 408328.6 um before, 402447.1 um after (-1.44%)   placement
   ordered_mirroring: 15551 cells mirrored, half-perimeter 460760.8 um before, 454891.3 um after (-1.27%)   scan
   ordered_mirroring: 16829 cells mirrored, half-perimeter 490421.1 um before, 483690.1 um after (-1.37%)   clock tree

against ``optimize_mirroring``'s -1.3% at scan and -1.4% at the tree in rebuild-3. The tile's placement and clock
tree stages still call ``optimize_mirroring``; the tile has repeated byte for byte in every build on this machine
(rebuild-1 to rebuild-4), but nothing in its stages rules the tie out.

Runs detD1 and detD2: the top's stages from floorplan to global route, twice, side by side at the pinned 12 threads,
each in a build folder of its own that held a copy of rebuild-3's tile and the top's synthesis, with the files of
commit 5d3d0a0 (run just before the commit). Every database (``2_floorplan.odb`` to ``8_groute.odb``) was equal byte for byte between the two
(``scripts/fingerprint.sh``). rebuild-4 (below) built the tile again, equal to rebuild-3's byte for byte, and its top
gave the same databases again, through global route: 44,086 um of clock nets, 577,651 um of signal wire and 366,791
vias. detD1's route stage was then run beside rebuild-4's tile stages and stopped after the router's first pass:
24,381 markers, as in rebuild-4's route stage. So three builds of the top agree through global route and in the
first detailed pass.

One start of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~

rebuild-4 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 5d3d0a0 on a clean clone in an empty build folder,
started once at 12:15:39 UTC. Beside it ran detD1's route stage (12 threads, during the tile's route stage), the
tile's release run (4 threads, after the tile's sign-off run, beside the top's route stage) and ``make ci`` on a
clean clone of 5d3d0a0 (3 threads, beside the top's route stage: 13 of 13 passed in 1,285 s), so the stage times are
those of a loaded machine.

The tile equalled rebuild-3's byte for byte (its GDS differs in the stream's date only), and its sign-off run passed
(tile-final-11, 28 checks with the lock applicable, 20.1 minutes at 4 threads; the release bars in a run of their own
passed, 29 checks, 18.4 minutes).

The top's route stage ran six steps to no marker (24,381, 5,014, 381, 46, 21, 21, 0 markers; 91.1 minutes).
Extracted, the routed top read setup -4.7 ps (slow), hold -14.2 ps (slow) and -13.5 ps (fast), with 52 slew
violations; the worst hold paths run from ``u_tile5``'s ``cfg_rdata`` outputs into ``u_column1``'s registers. The
ECO's first round routed 88 changed nets among held wires and left 6 markers (25.5 minutes); the second round
routed their 11 nets again and left one, a short on M2 between ``net7710`` and a held clock net; the third round,
routing ``net7710`` again, stopped 14.5 minutes in with DRT-1231 on the D pin of a flop 50 um away
(``u_dist/g_tile[6].u_buffer/g_entry[12].word[2]``, net ``u_dist/net4252``). The stage failed, and ``make
signoff`` ended at 15:29:56 UTC after 3 hours 14 minutes without the top's finish, its sign-off run, the hand-off
or the own checks.

This is the router stop that the sign-off tool's notes on closing (``signoff help closing``, section asap7 at
20,000 cells and more) describe for ECO routes on routed blocks, with the remedy used here. Commit 3e76b9c
reads the pin names from the round's log and runs the round again with those pins' nets routed as well, at most
twice in the stage. ``make signoff`` was then started a second time on 3e76b9c in the same build folder at 15:37:56
UTC; only the ECO rounds and what follows them ran again (and both sign-off runs, whose pass is keyed to every
committed file).

In the second start the tile's sign-off run passed again (tile-final-12, 28 checks, 26.7 minutes at 4 threads beside
the ECO rounds). The top's ECO rounds stage ran the second round as before (one marker left) and the third round
three times: the first stop named ``u_dist/net4252`` as before; with that net routed as well, the router stopped
again with DRT-1231 on the SE pin of ``u_egress/g_fifo[5].u_fifo/g_entry[5].word[18]``, whose net joined too; the
third run, with three nets, passed the router's opening step with 2,806 markers (25.6 minutes); its first repair
step still showed 2,780 markers 13 minutes in, at 17:15 UTC, when this record was last updated. A run that
repairs that many markers one step at a time does not end soon, and it was not waited for. The stage gives up after a third stop with DRT-1231 or markers after the
third round; its end, the top's finish, its sign-off run, the hand-off and the own checks of rebuild-4 are not
recorded here.

The router's DRT-1231 comes from the ECO's held route: every other net is held as special wiring, and the router
then works out pin access again for the cells around the nets that it routes. It named pins 50 um and more from the
one net that the third round routed, on nets that no round had changed. Why those pins lose every access point was
not traced; rounds one and two of this build and every round of rebuild-2 and rebuild-3 met no such stop.

What rebuild-4 shows and does not show:

* the top builds the same way on one machine: three builds agree byte for byte from floorplan through global route,
  and two of them in the first detailed pass's 24,381 markers (detD1, rebuild-4);
* the tile's flow and sign-off repeated rebuild-3 exactly (tile-final-11, tile-final-12);
* no single start of ``make signoff`` has yet run from the empty folder to SIGNOFF PASS of both levels: rebuild-4's
  first start stopped in the top's ECO rounds after 3 hours 14 minutes, at DRT-1231. The top of rebuild-4 has no
  sign-off run. The signed-off top remains that of rebuild-3 (top-signoff-8, commit bef200b).

Stage times: ``runs/rebuild-4-stages.rst`` (generated); fingerprints of the stage products that exist:
``runs/rebuild-4-fingerprints.txt`` (generated).

rebuild-5: the distributor's start alignment, the sustained workload, and ECO rounds in processes of their own
---------------------------------------------------------------------------------------------------------------

rebuild-5 built both levels from an empty build folder on a new machine of the same kind (15 cores, 48 GB), from the
files of commits a84ab3a to caf1bb0: the distributor's start alignment after a paused round (a84ab3a, the one RTL
change since the freeze), the pass file kept on SIGNOFF PASS alone (65a278b), the bench's ``start_pause`` run and
its sustained workload with the power window (6623b87), and the top's ECO rounds (57012e1, caf1bb0). The stages ran
as make targets in turn (``make tile-views``, ``make synth-top``, ``make top-final top-views``, then each level's
sign-off with ``--record``, the own checks and the hand-off), not as one ``make signoff``. ``make ci`` ran on a clean
clone of 6623b87 beside the top's route stage, and the tile's sign-off beside its repair steps, so the stage times
are those of a loaded machine (``runs/rebuild-5-stages.rst``).

The tile
~~~~~~~~

The tile's RTL and flow are unchanged, and its databases equalled rebuild-4's byte for byte (the GDS differs in the
stream's date only, ``runs/rebuild-5-fingerprints.txt``). Its sign-off run with the new bench and power window
passed (tile-final-13, 28 checks, 21.6 minutes at 4 threads): setup +6.2 ps, hold +10.2 ps as before, 22.63 mW on
the window against 19.56 mW on the whole run, static drop 0.348% on VDD and 0.334% on VSS against the tile's 0.4%.

The top
~~~~~~~

The new distributor adds a stale bit per tag, a fresh bit through the spine stages and one settle flop per tile:
34,775 synthesized cells against 34,768. The placement's mirroring gained 0.93%, 1.03% and 1.17% of half-perimeter
at placement, scan and tree. Global route read setup +15.6 ps and hold -9.3 ps at the slow corner, and +34.6 ps and
+5.0 ps after its repair round. The detailed route took nine steps to no marker (21,064, 3,392, 232, 59, then 2, 1,
1 and 0; 115.7 minutes, beside the tile's sign-off and ``make ci``).

Extracted, the routed top read setup +13.2 ps (slow), hold -13.9 ps (slow) and -3.9 ps (fast), with 24 slew
violations. The ECO resized 3 cells, put 29 slew buffers and 35 hold buffers in, and routed its 128 changed nets
among 40,005 held ones, leaving 6 markers (25.4 minutes of routing, 30.8 for the stage)::

   eco_route: 128 nets routed in 1751.8 s (18.9 s holding, 1524.0 s routing), 6 markers, 0 unrouted, 0 open, 9 markers on them in the check

The rounds stage now runs each round in an OpenROAD process of its own (57012e1), because every stop on DRT-1231 in
rebuild-4 had come in the second or a later held route of one process. No round stopped on it here. The second
round routed the 11 signal nets of the 6 markers again (6.4 minutes) and left one short on M2 between the held clock
net ``clknet_2_0__leaf_clk_gated_201`` and ``u_loader/net8370``; the third round routed ``u_loader/net8370`` again
and left the same short, and the stage failed. From the third round on, clock nets among a marker's sources are now
routed again as well (caf1bb0); the stage was run again from the first round's database, the second round repeated
its result, and the third round routed both nets with no marker::

   eco_route: 2 nets routed in 155.9 s (15.2 s holding, 37.8 s routing), 0 markers, 0 unrouted, 0 open, 0 markers on them in the check

The Vt stage swapped 49 cells to SLVT (setup +12.8 to +15.3 ps on its own extraction, hold +3.6 ps slow and +2.2 ps
fast).

Sign-off, own checks and hand-off before the slew stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off run (top-signoff-9, ``--record``, 39.1 minutes at 8 threads) passed 28 checks and failed one::

   FAIL  electrical   11 of 13 items passed, 157 s
           fail slew/func/SS: 1 pins over; worst wire8383/A 0.3492 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst wire8383/A 0.3492 ns (at most 0.32)
   SIGNOFF FAIL cgra_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures: setup +43.1 ps (SS), +150.3 ps (TT), +188.6 ps (FF); hold +2.2 ps (FF), +9.4 ps (TT), +3.6 ps
(SS); 192.2 mW on the window; static drop 0.77% (VDD) and 0.83% (VSS) against 2.0%; 566,722 um of wire; DRC on 282
of 1,410 windows and LVS passed; bench 16 of 16, lines 99.0%, branches 98.5%, mutants 28 of 30 and 20 of 20. Every
own check passed on this top (own-checks-8): the four-state checks, 36 top chains and 4 tile chains shifted (10,518
and 1,827 shifts), SLVT 1.10% of the top's cells, flat timing setup +6.2 ps and hold +2.9 ps at the slow corner and
+2.2 ps hold at the fast corner, and the drop per tile instance at 1.25 times the window's power at most 1.45%
(``u_tile1``, VSS) against 3%. The tile-edge comparison read the tiles' views up to 46.3 ps optimistic on setup into
the tiles (slow, ``u_tile7/cfg_wdata[206]``), beyond the 38 ps that the integration notes derived from rebuild-2.
Both hand-off sets passed every check and printed their manifests (handoff-5).

The failing pin is the one load of the north port ``scan_in[8]``. The ECO's repair had put ``wire8383`` on that
net, and its incremental global route kept the net's guides off M7 over the tiles, so the net ran 218 um along the
die's top edge on M6 and down the edge of ``u_tile1`` on M5 (130 um) to the spine, where the other ``scan_in`` nets
run 160 to 165 um, mostly straight down M7. The flow's own extraction read the same 349.24 ps; neither the ECO nor
the Vt stage times slew after routing. Three trials on a copy of the Vt database:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``scan_in[8]``'s load at SS
   * - before (top-signoff-9, and the flow's extraction)
     - 349.2 ps
   * - a BUFx4f at the row site nearest the pin (the spine, 131.7 um below it; the channels have no rows), both nets
       routed again
     - 372.5 ps
   * - the net routed again at twice the width on M4 to M7
     - 349.8 ps
   * - the net routed again on guides straight down M7 and along M4 (130.8 um and 12 um)
     - under the limit (the slew check found no pin over it)

The last is the stage ``flow/top_slew.tcl`` between the Vt stage and the finish (commit 74bdf00), with its check
``scripts/top_slew_check.tcl``, which failed on the database before the stage.

Sign-off after the slew stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-final top-views`` on commit 74bdf00 ran the slew stage (the check: ``slew check: 0 pins over the limit in
8_slew.odb``), the finish, the picture, the views and the models again; the final netlist is unchanged (same MD5).
The top's sign-off run then passed (top-signoff-10, ``--record``, 43.4 minutes at 8 threads beside the own checks
and the hand-off)::

   PASS  electrical   13 of 13 items passed, 108 s
   SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew is now 307.3 ps at SS (``u_column3/_698_/Y``). Setup, hold, power and drop read as in top-signoff-9
(+43.1 ps at SS, +2.2 ps at FF, 192.2 mW, 0.83%), with 566,647 um of wire. Every own check passed again
(own-checks-9, the same figures as own-checks-8), and both hand-off sets passed every check and printed their
manifests (handoff-6). ``signoff/pending`` is empty.

Not run on rebuild-5: one ``make signoff`` from the empty folder (the stages were started as make targets in turn),
and the release bars (``signoff run --release``). ``make ci`` passed on clean clones of 6623b87 (1,437 s, 3 threads)
and 9c91bff (1,283 s, 8 threads), both with an empty HOME.
