Top routing
===========

``flow/top_route.tcl`` (``make top-route``) routes signals on M2 to M7 and
clocks on M4 to M7. The tiles' abstracts block M1 to M6, so the north and
south pins are reached on M7 over the tiles, between the M7 straps. M8 and M9
carry the grid only, as the locked limits ask (``top_layer = "M7"``,
``top_supply_layer = "M9"``).

Global route
------------

The first global route used the tile's adjustments (0.4 on M2, 0.3 on M3,
0.2 above). It was still in its extra iterations after six of them, at about
35 s each, and was stopped. A trial with 0.2, 0.15 and 0.1 (``top-route-gr``,
4 threads, 20 iterations) ended with 21 edges of overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              838449        179289           21.38%             1 /  0 / 10
   M3             1071714        190810           17.80%             0 /  1 /  6
   M4              828029        273211           33.00%             1 /  0 /  5
   Total          4692650        912665           19.45%             2 /  1 / 21

All 21 lie within 4 um of the north edge at x = 256 to 261 um, on the nets
of two north pins (``scan_in[10]`` and ``ahb_hwdata[29]``), where the north
tiles leave no horizontal layer. The stage takes these adjustments and lets
the global router through with that overflow, and the detailed router
settles the two nets. The spine itself is far from full (19.5% of the
routing resources in use).

Repair at global route
----------------------

Routed parasitics cost about 55 ps of setup on the egress arbiter, whose
launch and capture branches share only the clock root, and the clock trunk's
routed branches came out slower than their estimate (115 ps from the root to
a branch, against 73 ps at placement). One round of repair brought setup to
+9.3 ps and hold to +5.0 ps, and legalization and the incremental global
route then gave part of it back.

============================  ========  ========  ========  ========
Point (run top-route-1)       Setup     Setup     Hold      Hold
                              slow      fast      slow      fast
============================  ========  ========  ========  ========
after the tree (placement)    +6.2      +183.7    +18.1     +4.0
global route, before repair   -49.7     +166.4    -11.3     -24.2
global route, after repair    -54.3     +170.3    +15.5     -6.8
============================  ========  ========  ========  ========

At global route the top's registers spread over 518.9 to 628.1 ps at the
slow corner (109.1 ps of skew), and the tile clock pins over 281.1 to
320.1 ps. The DFE port registers sit 2.2 to 10.2 ps after the mean arrival
and the egress registers 9.1 to 10.0 ps before it.

Detailed route
--------------

The detailed router (4 threads, 30 passes allowed) spent about 15 minutes on
pin access and then ran its first pass slowly, on a machine shared with the
tile's back end::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 2349 violations.
       elapsed time = 00:08:51, memory = 8800.56 (MB).

At that rate the first pass alone would have taken over an hour, and the run
was stopped there. No routed database was written, so the finish stage, the
extracted timing and the sign-off timing run were not reached. Where the
2,349 markers of the first fifth lie was not examined.

Not checked
-----------

The runs used the placement of run top-place-2 (die 499.824 x 307.800 um)
and the stand-in tile views, not the placement of top-place-3. The finish
stage was tried on the tree stage's database in place of a routed one: fill
covered all 12,955.4 um2 of spine rows and the GDS was streamed with the tile
left empty. Antenna repair, DRC, wire length and the typical corner were not
reached.

Global route on the placed-tile abstract (top-route-gr2)
--------------------------------------------------------

On the current floorplan (die 468.720 x 289.440 um, placement of the tile's
own abstract, 35,285 cells) the same adjustments left 906 edges of overflow,
every one of them within 30 um of the north edge between x = 200 and 340 um.
The north pins' guides went down M7 for only a few micrometres and then ran
sideways over the north tiles on M4 to M6 to reach the middle channel::

   M7                   473277          3310            0.70%             0 /  1 / 47
   Total               4426294        727591           16.44%             5 /  6 / 906

M7 had only 546,427 tracks of resource against 2,882,308 with the tiles
removed, so the global router took every M7 track over the tiles although
the tile abstract blocks M1 to M6 only. Removing the halos or the M7 straps
did not change that. With M9 as the top layer M7 came back to 1,438,598, so
the router blocks its own top layer over a block. The stage now runs the
global router up to M8 with all of M8's capacity removed and holds the
detailed router to M7 (top-route-gr3, 4 threads, on top-place-5):

   ======================  ============  ============  ==========  =========
   Run                     M7 resource   M7 in use     overflow    M8 guides
   ======================  ============  ============  ==========  =========
   top-route-gr2 (M2-M7)   473,277       3,310         906         none
   top-route-gr3 (M2-M8)   1,438,598     23,585        0           0
   ======================  ============  ============  ==========  =========

Both trials ran on the placed database, before the clock tree.

North pins (top-route-2 and trials)
-----------------------------------

``make top-route`` on the clock tree of the routed tile's views (run top-route-2, 8 threads) overflowed 306 edges
after the tree, 303 of them on M6 within 40 um of the north edge between x = 220 and 300 um, on the nets of the scan
ports. Setup was -39.3 ps and hold -38.7 ps before repair, and the stage stopped inside ``repair_design``::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The router's congestion map showed two thirds of every M7 column over the tiles taken before any net was routed (the
spine's columns start at one ninth), so over a tile each 0.57 um column keeps three M7 tracks. The scan stage had
added 72 nets to the 80 host-interface nets that left the edge within 70 um of the middle, and they no longer fitted
on M7 and ran sideways along the free strip at the tile's outer edge. Trials on the scan stage's database (4 threads,
global route only):

.. list-table::
   :header-rows: 1

   * - North pins
     - Edge strip over the tiles
     - Overflow
     - Where
   * - packed at the middle
     - free
     - 306 (after the tree)
     - north edge, x = 220 to 300 um
   * - packed at the middle
     - blocked on M1 to M6
     - 1,755
     - north edge, on M6
   * - spread over the edge
     - blocked on M1 to M6
     - 1,794
     - north edge and the middle of the spine
   * - spread over the edge
     - free
     - 249
     - spine, x = 240 to 260 um, none at the north edge

The floorplan now spreads the north pins evenly over the whole edge with the host interface in the middle and the
scan ports on either side. The 249 edges that are left lie where the configuration buses leave the middle of the
spine. The repairs at global route accept the same overflow, and detailed routing settles it.

On the routed tile's views (top-cts-5, top-route-3)
---------------------------------------------------

With the pin plan of top-place-8 and the views of the routed tile, the clock tree left +3.5 ps of setup and -0.3 ps
of hold at the slow corner and +0.7 ps of hold at the fast one (top-cts-5, mean latency 548.2 ps slow and 339.6 ps
fast, DFE registers 0.1 to 2.1 ps and egress registers 10.3 to 16.7 ps after the mean at the slow corner). The global
route had no overflow on any layer (top-route-3)::

   M2              774531        185700           23.98%             0 /  0 /  0
   M4              776065        257365           33.16%             0 /  0 /  0
   M6              597156        186755           31.27%             0 /  0 /  0
   Total          5046489        922788           18.29%             0 /  0 /  0

The routed estimate cost 86 ps of setup, and one round of repair left -64.6 ps (TNS -1,450.5 ps) at the slow corner
and -29.9 ps of hold (TNS -1,477.9 ps) at the fast one:

============================  ========  ========  ========  ========
Point (run top-route-3)       Setup     Setup     Hold      Hold
                              slow      fast      slow      fast
============================  ========  ========  ========  ========
after the tree (placement)    +3.5      +180.3    -0.3      +0.7
global route, before repair   -82.4     +180.4    -36.1     -41.5
global route, after repair    -64.6     +177.9    -8.4      -29.9
============================  ========  ========  ========  ========

The worst setup paths run from an egress FIFO of one column into the egress arbiter, clocked from another column.
Launch and capture share only the clock root, and the routed west trunk buffer takes 112.4 ps against 75.0 ps for
the east one, so the arbiter sees about 60 ps of skew in the wrong direction on top of 958 ps of logic and wire from
``count[3]`` of FIFO 5 to ``arb_data[11]``.

Detailed route and the top's sign-off run (top-route-3, top-signoff-1)
----------------------------------------------------------------------

Detailed routing of run top-route-3 (8 threads, beside the tile's ECO for its first half hour) took 48.9 minutes for
its first pass::

   [INFO DRT-0199]   Number of violations = 31462.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 70% with 16378 violations.

It was in its second pass when the runs of this commit ended, so the top has no routed database. Where the markers
lie was not examined, since the router writes its report only at the end.

``signoff run signoff/cgra_top.toml`` was run whole on what exists (run top-signoff-1, 4 threads, 13 minutes). It
gave SIGNOFF OPEN: lock, design, size, bench (16 of 16), coverage, mutants (survivors 14 and 29, as before) and goals
passed, and every check that reads the routed database stopped on the missing ``9_final.odb`` under its pending row.

Taller spine (top-route-quarter, top-place-9, top-cts-6, top-route-4 and 5)
---------------------------------------------------------------------------

A first pass of the detailed router over the west quarter of the top-route-3 database (cells right of x = 125 um
removed, 6 threads) left 6,319 markers in 11.5 minutes, three quarters of them on M2 and M3 at cell pins, and 1,452
after the second pass::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing        0    143      0    300      0    186      0     40
   Recheck              4    884      0    703      0    363      0     63
   Short                0    431     19    180      2    135      6     36
   eolKeepOut           0   1461      0    285      0    287      0     33

The global route had no overflow there, so the markers come from the density of pins in the rows (55.8% full) and
not from the routing demand along the spine. The spine is now 40 um (40.230 um, 133 rows), the die 468.720 x
299.430 um, and the placement density 0.5 in place of 0.6. The bump list of the sign-off configuration follows the
die (``make top-bumps``; 10 x 6 bumps as before, the first at 9.36, 24.72 um).

The route stage is split. ``flow/top_route.tcl`` (``make top-groute``) writes ``8_groute.odb`` after global route,
repair and antennas, and ``flow/top_detail.tcl`` (``make top-route``) routes it in detail and writes a marker
report after every pass.

=========================================  ========  ========  ========  ========
Point (runs top-place-9 to top-route-5)    Setup     Setup     Hold      Hold
                                           slow      fast      slow      fast
=========================================  ========  ========  ========  ========
placement                                  +18.1
after the tree (top-cts-6)                 +9.6      +182.7    +11.4     +4.2
global route, before repair                +17.5     +203.1    -7.7      -7.8
global route, after repair                 -44.9     +186.6    -2.3      +1.5
=========================================  ========  ========  ========  ========

The rows are 39.8% full after the tree. The global route has no overflow (M4 at 32.7% of its resources, the
highest). Before repair the four clock taps arrived at 172.4, 172.4, 162.5 and 159.4 ps (slow), so the west branch
was 10 to 13 ps late, against 37 ps in top-route-3. Run top-route-4 put a BUFx2 ahead of each east tap to even them
out. Each added about 30 ps, and setup after repair came out at -11.6 ps and hold at -15.0 ps, so the step was taken
out again. After the repair of top-route-5 the taps arrive within 2.9 ps of each other (160.3 to 163.2 ps).

The repair cost 62 ps of setup on one path: from the egress arbiter's ``last[0]`` (column 3) to the count of egress
FIFO 4 (column 1), whose registers are clocked 91 ps earlier than the arbiter's. ``last[0]`` drives nine loads with
123 ps of transition, and 117 ps go into one long wire after a BUFx24.

The detailed router's first pass on top-route-5 (8 threads) took 50.7 minutes and left 21,205 markers, against 31,462
on the 30 um spine. Half of them were on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       12    582      0   1028      0   1080      0    166
   Recheck             10   2717      0   1811      0    540      0     99
   Short                0   2372    152    785     10    727     19    111
   eolKeepOut           0   4449      0   1016      0    982      0     90

Its second pass had reached 20% (19,066 markers) after 12 minutes and was stopped. The global router had put
212,000 of its demand on M2 and 229,000 on M3, with adjustments of 0.2 and 0.15 there. Run top-route-6 keeps it to
about a third of the M2 and M3 tracks (0.6 and 0.45, 0.15 above). On the same tree (4 threads, a trial) M2's demand
fell to 129,000 and M3's to 207,000, M4 rose to 340,000 (37.3% of its resources), and there was no overflow.

Run top-route-6 (8 threads) had no overflow and gave -42.8 ps of setup and -9.6 ps of hold (fast) after repair. Its
first detailed pass took 45.8 minutes and left 15,542 markers, 27% fewer than top-route-5, with M2 still the
largest share (6,800)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing        8    317      0    478      0   1161      0    247
   Recheck              8   2629      0   1821      0    595      0     98
   Short                0    696     27    275      6    792     23    158
   eolKeepOut           0   2748      0    338      0   1033      0    120

The second pass had reached 30% (11,003 markers) after 21.7 minutes, beside a trial on 4 threads. At that rate the
router would not have finished within the session, and it writes nothing until it ends, so it was stopped.

The route stage now stops after iterations 0 and 1 (``TOP_ROUTE_END_ITER = 1``) and saves the database, and the ECO
stage routes on from it. Run top-route-6a routed the same global route so, from a copy of the stage script with the
pass count written in (8 threads, alone on the machine). The
first pass took 46.4 minutes and the second 64.2, and the second brought the markers from 15,542 to 2,025::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     72      0    141      0
   Metal Spacing        1     46      0    110      0    119      0     24
   Recheck              6    439      0    290      0     35      0      1
   eolKeepOut           0    282      0     39      0    142      0      6
   Total wire length = 570961 um.

The script then stopped in its wire-length summary, before ``write_db``, because ``dbWire getLength`` returned a
pointer and not a number::

   Error: detail_b.tcl, 32 expected integer but got "_e03da39f56550000_p_uint64_t"

So the routed database was lost and the ECO stage, the finish and the top's sign-off could not run. The stage now
writes the database right after the router and reports only the marker count. The marker report of the second pass
was kept (2,025 markers, the antenna check found none).

top-route-7: repair with locked cells, detailed route in single steps
-----------------------------------------------------------------------

Flow of commit b07462c, on the tree of top-cts-6, 8 threads.

The repair round of top-route-6 had ended at +7.5 ps setup on its own estimate, and the estimate after the
incremental global route read -42.8 ps. The legalizer had moved cells of the clock tree and their sinks by up to
1.3 um, the incremental route rerouted their nets, and the east taps arrived 10 to 13 ps later (172.9 and 169.1 ps
before, 182.2 and 182.0 ps after, slow). The round now locks every cell that was placed before it and kept its
master, so only new and resized cells are legalized (39,001 cells locked). The taps keep their arrivals
(163.8, 163.1, 172.9 and 169.1 ps slow) and the round ends, on the new estimate:

=====================================  ========  ========  ========  ========
figure                                 setup     setup     hold      hold
                                       slow      fast      slow      fast
=====================================  ========  ========  ========  ========
global route, before repair            -16.4     +188.1    -5.6      -7.9
global route, after repair             +17.2     +188.1    +5.3      +5.1
=====================================  ========  ========  ========  ========

Repair inserted 55 buffers for slew, 2 for setup, resized 4 cells and inserted 108 hold buffers; 39,117 cells,
0.7% SLVT, spine rows 39.9% full, no overflow (total wire 649,610 um before repair). No second round was needed.

The detailed router's own schedule starts with three passes that rip up every net (iterations 0 to 2), and a second
call of ``detailed_route`` on a routed database starts it over. A trial on the routed tile (its route stage's
database, 136 of 27,363 nets stripped of their wires, 4 threads) was at 60% of its incremental first pass after
7.3 minutes, the same processor time as the tile's own first pass (60% at 3.6 minutes on 8 threads), so an ECO
route on the top would spend about an hour before it repaired a marker. The route stage now gives the router's
steps one by one (``scripts/top_back_droute.tcl``): the two first passes, then the schedule's repair rows at the
markers, less rows 17 and 25 that rip up every net again, until no marker is left or 150 minutes are spent.

The detailed route of top-route-7 (8 threads, alone on the machine but for short trials) ended with no marker after
four steps and 143.8 minutes, pin access included:

=====  ====================================  ==========  =========
step   rows of the router's schedule         minutes     markers
=====  ====================================  ==========  =========
0      iteration 0 (every net)               42.5        14,963
1      iteration 1 (every net, offset -2)    66.0        1,923
2      repair row 3 (nets at markers)        26.5        103
3      repair row 4 (offset -1)              6.1         0
=====  ====================================  ==========  =========

Markers of the first pass by layer (the second pass's 1,923 were 366 eolKeepOut and 398 recheck on M2, 154 cut
spacing on V4)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    492      0    419      0     19      0     12      0
   EOL                  0    362      0     99      0    190      0     24      0      4      0      0
   Metal Spacing       11    262      0    467      0   1162      0    228      0     45      0      1
   Recheck             10   2385      0   1646      0    570      0    113      0     17      0      2
   Short                0    680     23    259     10    849     17    162      9     47      0      1
   eolKeepOut           0   2892      0    370      0    978      0     99      0     27      0      0

Total wire 562,884 um, 452,951 vias. The antenna check found no violation (the kit's technology LEF has no antenna
rules, so it cannot find any).

top-eco-2: ECO on the routed top, stopped
-----------------------------------------

Flow of commit 1c2cdf5 (a first start, top-eco-1, was stopped after its repair to add the port buffers). On the
route stage's database with extracted parasitics: setup +11.7 ps, hold -9.3 ps (fast), 295 slew violations, no
capacitance violation, no marker. The ECO buffered the nine ports, inserted 152 buffers in 113 nets for slew
(24 cells resized) and 281 hold buffers, and stripped the wires of the 861 nets it changed. Its detailed route
(single steps, 8 threads) then took 48.7 minutes for the step that routes the open nets and finds the markers, and
left 4,689 markers; the first repair row brought them to 2,220 after another 63 minutes. The route stage's own
repair rows had gone from 1,923 to 103 to 0. At that rate the ECO would not have ended within the session, so it
was stopped, and the top's finish and sign-off were made from the route stage's database (top-signoff-3).

The ECO's changes are too many for a route that only finds and repairs markers: 433 new buffers in the spine's
rows, most of them for hold and slew that the global route's estimate did not show. The next change is to repair
hold and slew at global route with the margin that extraction took here (14.4 ps of hold at the fast corner
between the global route's estimate and extraction), so that the ECO has little left to route.

A trial at global route on the same tree (top-route-7 with a hold margin of 20 ps and slew and capacitance margins
of 20%, 8 threads, in a scratch folder) found 7,825 endpoints under the hold margin, against 214 at 5 ps, and was
stopped in its hold repair: a blanket margin would fill the spine with buffers. The 14.4 ps that extraction took at
the fast corner has to be met on the paths that lose it (the loader's context registers and the tiles' outputs to
the column registers, which flat timing also shows), not on every endpoint.

top-route-8: the top rebuilt with the fixes that top-signoff-3 and own-checks-3 called for
---------------------------------------------------------------------------------------------

Flow of the commit that adds this section, 12 threads (TOP_THREADS), every top stage from synthesis. What changed
against top-route-7, each with the report line that called for it:

- synthesis of the top with ``-nofsm``: the rtl check of top-signoff-3 found the AHB-Lite slave's state register
  recoded (state[2:0] in the RTL, state[0], [2], [3], [4] in the netlist). The new netlist has 34,768 cells and
  10,598 flops (34,815 and 10,683 before); the tile's synthesis gives the same netlist as before, byte for byte.
- slotted bump pads: top-signoff-3's deck found M9.W.5 at the 16 um pads. A pad is now three 3 um bars across the
  16 um square, joined by the net's own 2 um straps; a bar that would end under 1 um short of one of the net's straps
  is drawn into it (M9.S.8). A probe on the grid stage's M9 shapes (KLayout, the deck's two expressions) found no
  shape wider than the rule and no gap under 1 um. The bump list is unchanged.
- port buffers at global route: the nine ports that top-signoff-3 found unbuffered are buffered after the global
  route's repair, with all other cells locked (ahb_hready, ahb_hsel, ahb_hsize[0], ahb_hsize[2], ahb_htrans[1],
  rst_n, scan_in[19], scan_out[18], scan_out[19] again had none).
- hold margins in the flow's own timing (scripts/top_back_setup.tcl): the tile instances' arcs timed at 0.80 of their
  early delay, since flat timing (own-checks-3) read the worst tile-to-column path 44 ps below the tile view's
  figure at the slow corner; 15 ps more hold uncertainty at the loader's 256 cfg_wdata registers, which lost
  14.4 ps from global route to extraction in top-route-7. A probe on top-route-7's routed database with its
  extracted parasitics counted 304 (slow) and 295 (fast) endpoints under 5 ps with these margins at a derate of
  0.85, and 417 and 382 at 0.82.
- slew repaired 10% inside the limit after the tree and 20% inside it at global route: extraction found 287 pins
  over 320 ps at SS where the global route's estimate had none.

Figures: placement +11.4 ps setup, 35,132 cells, 0.1% SLVT (top-place-10). Clock tree (top-cts-7): 34 balancing
buffers; columns within -1.0 to 7.6 ps of their tiles at the slow corner and 23.6 to 28.6 ps at the fast corner;
repair inserted 155 slew buffers and 1,637 hold buffers (826 endpoints), 39,299 cells; +10.9 ps setup, -2.2 ps hold
(slow, with the margins) after legalization. Global route: no overflow (M2 30.5%, M3 29.2%, M4 37.3%), 650,466 um;
-57.2 ps setup and -14.1 ps hold before repair; one round (39,448 cells locked) inserted 235 buffers in 130 nets for
slew and 321 hold buffers: +7.0 ps setup at the slow corner, +5.1 ps and +5.0 ps hold with the margins; then nine
port buffers; 39,869 cells, 0.6% SLVT, spine rows 40.5% full. The worst setup paths are the egress FIFOs' counters
to the arbiter's data register (u_egress), as before.

Detailed route (single steps, 12 threads): 14,284 markers after the first pass (27.1 min), 1,956 after the second
(68.5 min), then the repair rows at the markers: 92 (83.2 min), 2, 2 and 0 markers, 97.8 minutes in all (143.8 in
top-route-7 on 8 threads). Wire 564,640 um (M2 71,020, M3 129,003, M4 189,792, M5 70,750, M6 83,287, M7 20,785),
470,073 vias. With extracted parasitics (the ECO stage's first figure): setup -22.8 ps at the slow corner on the
egress arbiter's data register (u_egress/arb_data), 30 ps below the global route's estimate; hold +14.4 ps (slow)
and 0.0 ps (fast) with the tiles' arcs at 0.82 of their early delay; 18 slew violations, no capacitance violation,
no port without a buffer.

top-eco-3: ECO on the routed top of top-route-8
-----------------------------------------------

Route and ECO stages of the flow of commit 6db37ae, with the ECO's derate on the tiles' arcs (0.82) and no extra
loader margin, 12 threads. On the route stage's database with extracted parasitics: setup -22.8 ps, hold 0.0 ps,
18 slew violations, no port without a buffer, no marker. The ECO inserted 16 buffers for slew (three cells resized), repaired setup with 13
resized cells and 7 pin swaps (-22.8 to +3.1 ps on its own estimate, 15 endpoints, all at the egress arbiter) and
added 7 hold buffers (5 endpoints); 37 cells were legalized with the rest locked, and the wires of 87 nets were
removed. Its detailed route: 1,500 markers after the step that routes the open nets (29.3 min), then 318, 12 and 0
(80.2 min in all); wire 563,934 um, 461,104 vias; no antenna violation. The finish swapped 1,481 taps to the R
flavor and filled the rows (16,831.7 um2), and the 36 scan chains were traced again in the final database. All of
it by ``make top-final``, whose finish then read the ECO's database.

top-vt-1: Vt swap on the ECO's database
---------------------------------------

A whole sign-off run on the finish of top-eco-3 (top-signoff-4, stopped once the database under it was replaced)
read setup -10.3 ps at SS on one endpoint, u_egress/arb_data[25], where the ECO's own estimate read +3.1 ps: the 87
nets that the ECO routed again had been timed on estimated wires. The parasitics that OpenROAD extracted from the
ECO's routed database read the same -10.3 ps. A new stage, ``make top-vt`` (flow/top_vt.tcl), reads the ECO's
database with those parasitics and swaps the LVT cells of the data paths under a 15 ps margin to their SLVT twins,
checking for each that the twin has the same outline, pins and pin shapes, so that no wire changes. Clock cells and
registers keep their masters. One round swapped 73 cells, all in the egress merge: setup +23.1 ps, hold +13.9 ps
(slow) and +3.7 ps (fast, with the tiles' arcs at 0.82), 0.9% SLVT. The finish then reads this stage's database.

top-clock-1: clock leaf split on the ECO's database
---------------------------------------------------

top-signoff-4 and top-signoff-5 read clock slew at TT of 89.7 ps against sign-off's 60 on 32 register clock pins,
the worst on hclk nets that the tree builder drove from its third level straight to registers across up to 71 um.
A new stage, ``make top-clock`` (flow/top_clock_split.tcl, 12 threads), reads the ECO's database with the
parasitics extracted from it and, on each clock net whose register pins exceed 55 ps at the slow corner, puts a
second driver of the same master beside the first, on the same input net, and gives it the half of the sinks on
the far side of the net's longer extent. Round 1 split nine nets (four hclk leaves at 64.3 to 93.0 ps, five clk
leaves at 55.4 to 69.4 ps); round 2 split two of the halves again; the global route's estimate then had none over.
The eleven new drivers were legalized with every other cell locked (largest move 1.6 um), and the changed nets were
routed in single steps: 803 markers after the step that routes the open nets (48.5 min, beside the sign-off run),
then 147, 5 and 0 (97.3 min in all); wire 564,167 um, 462,304 vias. On the parasitics extracted from this
database the worst register clock pin slew at the slow corner is 54.5 ps (93.0 before).

top-vt-2: Vt swap on the clock split's database
-----------------------------------------------

The Vt stage now reads the clock split's database with its extracted parasitics (setup -10.8 ps, hold +14.2 ps slow
and -1.1 ps fast before it) and has two more steps. Port registers more than 90% of sign-off's 5% of the period
after the clock's mean arrival at the slow corner get their clock driver swapped to its SLVT twin: one,
clkbuf_leaf_1_clk_gated_19, for u_column3/tile_cfg_wdata[7], the last flop of top scan chain 1 (54.8 ps after the
mean before; every port register then within 47.3 ps of it). On paths under zero hold slack, the launch register
and its data path cells are swapped from LVT to their RVT twins: the -1.1 ps at the fast corner was an AHB-Lite
register-to-register path (u_ahb/host_addr[6] to host_addr[8]) whose capture register hangs on one of the split's
new hclk drivers, 28 ps later than the launch register's; one swap (the launch register to SDFHx1 RVT) gave
+3.7 ps. With the 73 setup swaps as before: setup +22.7 ps, hold +14.2 ps (slow) and +3.7 ps (fast).

top-route-9: the top on the fixed tile views, without the tile derate
---------------------------------------------------------------------

Flow of commit de988f4, 12 threads, from the floorplan on, on the tile of tile-final-6 with its fixed views and its
own routed abstract, beside the tile's sign-off run and a CI run. Stage times: floorplan 0.1, grid 3.4, placement
5.6, scan 1.4, clock tree 5.1 and global route 16.8 minutes.

.. list-table:: Top stages, rebuild-1 and ctsA against top-route-9
   :header-rows: 1

   * - Figure
     - rebuild-1 (ctsA for the tree and route)
     - top-route-9
   * - placement setup, cells, SLVT
     - +11.4 ps, 35,132, 0.1%
     - +72.0 ps, 34,837, 0.0%
   * - clock tree: leaves split, cells
     - 21, 39,325
     - 7, 38,580
   * - clock tree: setup and hold, slow
     - +9.5, -2.2 ps
     - +7.2, -4.5 ps
   * - worst register clock pin slew, slow, placement estimate
     - 45.4 ps
     - 43.5 ps
   * - global route: repair rounds, setup slow, hold slow and fast
     - one, +30.2, +5.1, +5.0 ps
     - two, +35.3, +5.1, +5.0 ps
   * - global route: cells, SLVT
     - 39,894, 0.6%
     - 39,501, 1.0%
   * - global route: mean clk latency slow, tile clock pins slow
     - 512.6 ps, 233.6 to 235.4 ps
     - 606.3 ps, 313.1 to 340.2 ps
   * - global route: worst register clock pin slew, slow
     - 53.2 ps
     - 87.0 ps

The placement gained 60 ps of setup from the fixed views, whose clock-to-output arcs no longer carry the 5 fF load,
and the tree needed 745 fewer cells, most of them hold buffers that the 0.80 derate on the tiles' arcs had asked for.

The global route's estimate put the clock 75 to 80 ps later at the four taps than ctsA's did (236.7, 230.8, 242.9 and
235.7 ps at the slow corner, against 160.3, 160.2, 159.8 and 162.7 ps), while the tree stage's own figures were those
of ctsA (tile clock pins at 280.4 to 280.8 ps on the placement estimate). A probe of the two global route databases
found the trunk's root net with 223 guide boxes over 615.6 um (21 boxes over 263.9 um in ctsA), up to M7, and its
branches and taps likewise with more and longer guides. The root buffer and both branch buffers stand where they
stood in ctsA, but the root net's guides now fill the spine's whole height (y = 132.2 to 169.9 um, 87 boxes on M4
and 79 on M5) where ctsA's ran straight along y = 149.3 to 150.5 um: the global router wandered the trunk through
the spine's signal routing. A probe that ran only the stage's first global route (3 threads) on each tree database
gave the same picture: on ctsA's the root net runs in a few long M6 guides, on top-route-9's in a staircase of short
M4 and M5 guides, three gcells of M4 to each M5 hop. The grid's M6 shapes inside the spine are the same in both
databases (12 boxes, 820.1 um2), and the trunk has no non-default rule in either. Why the router leaves M6 on the new
placement has not been found. Routing the trunk ahead of the signals, or fixing its route on M6 and M7, is the next
step. The detailed route on this database, beside a CI run and probes, ended its first pass with 18,603 markers after
63.6 minutes (13,937 in rebuild-1), and was in its second pass when this record was written, so its end, the
extracted clock and the later stages are not known. Whatever
the extracted leaves and trunk give, the clock slew at global route shows that the trunk's route needs a fix before
a clean run.

Trunk probes on top-route-9's tree database
-------------------------------------------

Each probe loaded top-route-9's ``7_cts.odb`` and ran the route stage's first global route (3 or 4 threads), then
read the trunk's guides and the four tap arrivals on the global route's estimate:

.. list-table:: Trunk probes (slow corner taps, before any repair)
   :header-rows: 1

   * - Probe
     - Root net guides
     - Taps, slow
     - Setup, hold slow
   * - as the stage (clock layers M4 to M7)
     - 223 boxes, 615.6 um, M4 87, M5 79, M6 39
     - 236.7, 230.8, 242.9, 235.7 ps
     - -59.8, -46.8 ps
   * - nondefault rule of double spacing on the seven trunk nets
     - 206 boxes, 596.2 um, M4 147, M5 50, no M6
     - 245.9, 243.9, 252.0, 247.2 ps
     - -48.8, -30.2 ps
   * - clock layers M6 to M7 (the layer range binds the clock nets that drive no register)
     - not finished: overflow left after all 20 extra iterations, stopped
     -
     -
   * - clock nets routed alone (``set_nets_to_route``)
     - 28 boxes, 275.3 um, M4 14, M5 5
     - 169.3, 169.9, 173.2, 171.9 ps (with a part of the signals routed after)
     - 

The stage's global route starts with overflow in the spine and needs eleven extra iterations to remove it (one in
ctsA's run), and its rip-up and reroute moves the trunk with the signals. Routed alone, the clock nets keep the
straight trunk. ``set_nets_to_route`` only adds nets to a list, so it cannot route the signals after the clock nets
without routing the clock nets again (the second call of the probe routed both, and found only 13,793 nets, since
names of bus bits did not resolve), and the global router has no other way to keep one net's route fixed while it
routes the rest.

A first version routed the clock nets global and detailed before the signals, with every other net set aside as
special, and held their wires as special wiring. The detailed router's two first passes over the whole die took
50.4 minutes for the 1,636 clock nets alone (2,735 and then 50 markers: cut spacing on V3 and V4, metal spacing and
end-of-line keep-out), and the stage stopped on its own 20-minute budget before a repair step. Holding the nets as
special also cost the timer their wires: ``estimate_parasitics -global_routing`` drops the parasitics of every net
that the global router did not route (taps at 38.8 ps), and reading the clock nets' SPEF afterwards replaced the
signals' parasitics (38,002 drivers unannotated). Both were seen in probes on top-route-9's tree database.

The route stage now routes the clock nets alone in the global router only (11 s) and holds them through the
signals' global route and repair rounds as special nets with one line of the layer's width along each guide, which
the global router takes as blockage of about one track. Each held clock net gets its routed wire capacitance as a
``set_load``. Without the wire resistance the taps read 123.1 to 123.2 ps against 175.4 to 176.1 ps on the clock
nets' own routed estimate, an offset common to the whole tree, and the spread of the four taps stays under 1 ps. The
guides are given back before the detailed route, which routes the clock nets with the signals.

top-route-10: clock nets routed first
-------------------------------------

Flow of commit cb263ca from top-route-9's tree database (12 threads). The clock-only global route took 11 s for
1,636 nets and 44,080 um, the held lines came to 33,159 um, and the signals' global route needed three extra
iterations (eleven in top-route-9) and ended without overflow::

   M4              910316        281466           30.92%             0 /  0 /  0
   M6              613316        170571           27.81%             0 /  0 /  0
   Total          4719267        860776           18.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 572297 um

.. list-table:: Global route stage, top-route-9 against top-route-10
   :header-rows: 1

   * - Figure
     - top-route-9
     - top-route-10
   * - extra iterations, wire
     - 11, 650,480 um in all
     - 3, 572,297 um of signals and 44,080 um of clock nets
   * - setup and hold slow before repair
     - not kept
     - -4.1, -15.2 ps
   * - repair rounds, setup slow, hold slow and fast
     - two, +35.3, +5.1, +5.0 ps
     - one, +25.5, +5.0, +5.3 ps
   * - cells, SLVT
     - 39,501, 1.0%
     - 38,797, 0.3%
   * - taps, slow
     - 236.7, 230.8, 242.9, 235.7 ps
     - 123.2, 123.2, 123.1, 123.1 ps (wire capacitance only)
   * - worst register clock pin slew, slow
     - 87.0 ps
     - 41.3 ps (wire capacitance only)
   * - stage time
     - 16.8 min
     - 5.4 min

The clock figures of top-route-10 rest on the held nets' wire capacitance without their resistance, so they read
early and fast by about 50 ps at the taps; the extracted figures come after the detailed route. The first round left
setup at +25.5 ps, inside the 35 ps it aims for but above zero, so no second round ran.

Two trials before it failed and were changed: the first routed the clock nets in detail before the signals and
stopped on its own time budget (above), and the second held the clock lines through the placement check, which
reported them as blocked layers over 8,210 cells (DPL-0033), so the guides are now given back before that check.

Detailed route of top-route-10 (12 threads, beside a CI run on 3 threads for its first 45 minutes)::

   droute: step 0 (7 0 3 8 0 8 0.95 1 true), 23200 markers, 62.6 min
   droute: step 1 (7 -2 3 8 8 8 0.95 1 true), 4923 markers, 139.4 min
   droute: step 2 (7 0 8 8 32 16 0.95 0 false), 413 markers, 179.0 min
   droute: time budget of 150 min spent, 413 markers left

The stage took 180 minutes and wrote 534,833 um of wire (M2 62,890, M3 98,499, M4 172,945, M5 75,790, M6 101,514,
M7 23,194) and 485,438 vias. All 413 markers lie in the spine: 133 end-of-line keep-out, 80 cut spacing, 61 metal
spacing, 54 shorts and 54 rechecks, most on M2 (153), M3 (90), M4 (65) and V4 (63); 83 of the 685 marker sources are
clock nets. The first pass left more markers than on the earlier trees (18,603 in top-route-9, 13,937 in rebuild-1,
14,284 in top-route-8 on the earlier machine), and each pass took more than twice as long as top-route-8's on the
earlier machine (27.1 and 41.4 minutes there). Why the first pass finds more markers with the clock nets routed first
was not examined; the held lines reserve a track only where a clock guide runs over more than one gcell, so the
clock nets' pin access on M2 and M3 is not reserved. The ECO stage routes on from this database.

Extracted (the ECO stage's first figures on top-route-10's routed database, slow and fast corners)::

   setup_wns_ps_slow -34.1
   hold_wns_ps_fast -3.1
   clk_latency_mean_ps_slow 508.1
   tile_pin_latency_min_ps_slow 238.4
   tile_pin_latency_max_ps_slow 243.9
   clock_pin_slew_ps 46.7

The worst register clock pin slew is 46.7 ps at the slow corner with extracted wires (the specification's limit is
60 ps at TT), and the eight tile clock pins lie within 5.5 ps of each other. Setup fails by 34.1 ps (TNS -227.7 ps)
on the egress arbiter's data register (``u_egress/arb_data``) as in every earlier build, hold by 3.1 ps at the fast
corner, and 148 register pins of five nets exceed the slew limit (``u_egress/g_fifo[6]``, 385 ps against 320 ps).
The ECO stage inserted five buffers for slew, repaired setup to +2.2 ps on its own estimate with seven Vt swaps and
17 pin swaps, added eight hold buffers, and removed the wires of 64 nets. Since the route stage left 413 markers,
it routed them in one open step with the route stage's repairs, and that step stopped at 80% after 57.7 minutes
(1,613 markers so far) on a flop that was not among the changed nets::

   [ERROR DRT-1231] Pin u_dist/g_tile\[5\].u_buffer/g_entry\[10\].word\[11\]$_DFF_P_/D does not have access point

This is the error that stopped the tile's first ECO route (tile-eco-1, ``runs/tile-route.rst``). The stage wrote no
database, and where the pin's access was lost (a new hold buffer beside it, or stale access points from the route
stage) was not examined. The route with held wires (``route_changed_nets``) recomputes the held pins' access and has
not met this error, but it cannot reach markers that the route stage left. The route stage should therefore end
without markers: its repair steps stopped on the 150-minute budget at 413 markers after one step (4,923 to 413 in
39.6 minutes), and a few more steps would likely clear them. That change, and putting the clock nets' trunk on
upper layers in the clock-only global route (it chose M4 and M5, where the signals are densest), are the next
trials.

ECO with the route stage's markers routed among held wires (top-eco-5)
-----------------------------------------------------------------------

The ECO stage of commit 7ab9618 on top-route-10's routed database (12 threads, nothing else running). Its timing
repair is that of top-eco-4: five slew buffers, seven Vt swaps, 17 pin swaps and eight hold buffers, 64 nets
changed, setup +2.2 ps and hold +3.0 ps on its own estimate with the route stage's extracted parasitics. Every one
of the route stage's 413 markers has a signal net among its sources (402 nets only, 11 a net and a cell), so their
233 signal nets joined the 64 and the 295 nets were routed with ``route_changed_nets`` among 39,027 held nets::

   eco_route: 39027 nets held as special wiring, 295 to route (26.2 s)
   droute: step 0 (7 0 3 8 0 8 0.95 3 true), 2847 markers, 14.1 min
   droute: step 1 (7 0 8 8 32 16 0.95 0 false), 1126 markers, 55.4 min
   droute: step 2 (7 -1 8 8 32 16 0.95 0 false), 486 markers, 63.1 min
   droute: step 3 (7 -2 8 8 32 16 0.95 0 false), 305 markers, 69.2 min
   droute: step 4 (7 -3 8 8 32 16 0.95 0 false), 199 markers, 76.0 min
   droute: step 5 (7 -4 8 8 32 16 0.95 0 false), 124 markers, 80.8 min
   droute: step 6 (7 -5 8 8 32 16 0.95 0 false), 99 markers, 85.7 min
   droute: step 7 (7 -6 8 8 32 16 0.95 0 false), 83 markers, 98.2 min
   droute: step 8 (7 0 8 16 32 24 0.95 0 false), 75 markers, 109.1 min
   droute: step 9 (7 -1 8 16 32 24 0.95 0 false), 72 markers, 119.8 min
   droute: step 10 (7 -2 8 16 32 24 0.95 0 false), 72 markers, 129.3 min
   droute: step 11 (7 -3 8 16 32 24 0.95 0 false), 26 markers, 157.3 min
   droute: time budget of 150 min spent, 26 markers left
   eco_route: 295 nets routed in 10024.0 s (26.2 s holding, 9441.5 s routing), 26 markers, 0 unrouted, 0 open, 60 markers on them in the check
   Error: top_eco.tcl, 180 eco_route: 26 markers left, see build/cgra_top/reports/8_eco_drc.rpt

The DRT-1231 of top-eco-4 did not recur: the pin access of the held route found an access point on every pin. The
stage took 169 minutes, of which the router's repair steps 143, and its peak memory was 25.9 GB. The 26 markers
left all lie in the spine: 11 metal spacing, 9 shorts, 6 end-of-line keep-out, on M2 (11), M4 (7), M5 (4) and M3
(4). Of their 52 sources 14 are clock nets and 5 the supply nets, and 13 markers sit in one spot over the egress
FIFO of column 1 (x 292 to 297 um, y 147 to 152.5 um) where the clock nets ``clknet_0_clk_gated_157``, ``_160`` and ``_163`` and a
clock delay net of column 2 cross rerouted FIFO nets on M4 and M5; six are end-of-line keep-outs between two
antenna distributor nets on M2. The proc failed on them and the stage wrote no database.

The ECO stage therefore routes in rounds (commit d74abeb): a round that ends with markers is followed by one that
routes the nets of those markers again, held neighbours among them, with every other wire held, up to three rounds
of 150 minutes of repair each, and the last failing round writes ``8_eco_markers.odb``. The round logic was run
with a stand-in for the router on the tile's database (a pass in the second round, a failure after the last
round, a stop on any other router error); the rounds have not run on the top. Since the first round repeats
top-eco-5 at the pinned thread count, the top's ECO stage will take about 170 minutes before its second round. Why
the first pass of a held route gives ten markers a net in the spine, and whether a longer route stage that ends
without markers would cost less than this ECO, was not examined.
