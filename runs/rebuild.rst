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
