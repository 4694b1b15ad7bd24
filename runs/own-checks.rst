Own checks
==========

The project's own checks cover the targets of the Chocorua-CGRA specification that
the sign-off command does not measure. Each is a script under ``scripts/`` with a
make target in ``flow/own.mk``, and each works in ``build/own/``. The checks read
what the flow has built and build nothing, so a missing netlist, database or
report fails the check with a line that names it. Every miss is printed as
``MISS`` and the script exits non-zero.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it holds
   * - ``own-xcheck``
     - ``own_xcheck.py``, ``own_xcheck_tb.sv``
     - no control output is X or Z after both resets are held for 10 ns and released
   * - ``own-scan``
     - ``own_scan.py``
     - a pattern shifted into every chain of both levels leaves it after exactly the chain length
   * - ``own-slvt``
     - ``own_slvt.sh``, ``own_slvt.tcl``
     - SLVT is at most 28% of the cells of each level and of the array
   * - ``own-clock``
     - ``own_clock.sh``, ``own_clock.tcl``
     - tile outline 1:1.2, 48% utilization when routed, every signal pin on the spine edge, and the tile's insertion delay and skew at each corner
   * - ``own-flat-timing``
     - ``own_flat_timing.tcl``
     - setup and hold across the hierarchy in both modes at the slow and fast corners
   * - ``own-ir``
     - ``own_ir.py``
     - static drop in every tile instance at 1.25 times the workload, at most 3% per rail

``own_cells.py`` writes the cell models that both simulations use, and
``own_netlist.tcl`` writes a netlist from a database.

Four-state reset check
----------------------

The bench ``scripts/own_xcheck_tb.sv`` holds ``rst_n`` and ``hresetn`` low for the
minimum width of 10 ns with both clocks running, releases them and runs 400
``clk`` cycles with every input idle (data at zero, valids low, ``ahb_hsel``
low, ``ahb_hready`` and ``egr_ready`` high, ``scan_en`` low). From the release on it samples, on every
falling edge of ``clk``, ``egr_valid``, ``dfe_agc_valid``, ``ahb_hreadyout``,
``ahb_hresp`` and the ``busy``, ``err``, ``smp_pop``, ``out_valid``, ``agc_valid``
and ``cfg_rvalid`` ports of all eight tiles. The same bench runs on the RTL, on the
synthesized netlists of both levels and on the final netlists once the tile has
one. The kit ships behavioural models for its RVT cells only, so
``own_cells.py`` copies each module under its LVT and SLVT names into a run-time
file. It also gives every flop output 10 ps, because clock tree buffers add only
delta cycles in a zero-delay simulation and a flop on a late branch would
otherwise capture the new value of a flop on an early one.

The final view was exercised with the tile's netlist after its clock tree
(``7_cts.odb``, written out) inside the top's synthesized netlist, and passed in
112 s. With the reset never asserted (``--reset-ns 0``) the RTL run failed::

   rtl_no_reset: XCHECK FAIL u_tile*.busy unknown in 400 of 400 cycles, first at cycle 0
   rtl_no_reset: XCHECK FAIL 10 of 10 control outputs unknown
   own-xcheck: rtl_no_reset FAIL

Scan shift simulation
---------------------

``own_scan.py`` holds ``scan_en`` high, clocks ``clk`` and ``hclk`` together at
10 ns and shifts a random pattern into every ``scan_in`` for twice the longest
chain's length, so that every chain is filled with random bits and shifts all of
them out (until own-checks-5 the pattern was the longest chain's length plus 64
shifts). Chain lengths come from ``scan_chains.txt`` of each level. At
the top, chains 0 to 3 are the top's own and ``scan_in[4+4t+k]`` takes the length
of chain k of the tile. Every SDFH flop has only QN, so each stage inverts and a
chain of L flops returns the bit that entered L shifts earlier, inverted when L
is odd. Both levels are simulated in Verilator, with every flop starting from a
random value. A two-state simulator has no unknown value to show that a chain
has not filled yet, so the pattern begins with zeros for as many shifts as the
longest chain has flops, and every output bit is compared from the first shift
at which its chain is full. A chain shorter or longer than listed then shows
random bits where zeros or pattern bits are expected. When a level has no final
netlist, its stitched database (``6_stitch.odb`` of the tile, ``6_scan.odb`` of
the top) is written out first, and a note is printed when that database is older
than the level's ``5_place.odb``.

Icarus Verilog, which the check used before, did not finish the top (eight tile
netlists and the top's, about 290,000 cells) within 25 minutes. In Verilator the
top's model takes about 200 s to build and 0.9 s to shift 7,080 cycles, and the
tile's takes 40 s in all.

The tile's back-end script ``tile_back_scan_sim.py`` covers the four tile chains
of ``9_final.v`` only, so the top's 36 chains are simulated by this script, which
takes both levels.

Runs on the tile's ``9_final.v`` and the top's ``6_scan.odb`` (after run
top-cts-6's scan stage)::

   own-scan: cgra_tile: SCAN PASS 4 chains, 1282 shifts
   own-scan: cgra_top: SCAN PASS 36 chains, 7080 shifts

Each of these bad inputs made the check fail and exit non-zero:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - tile chain 1 listed as 610 flops (609)
     - ``SCAN FAIL chain 1 of 610 flops: 637 wrong bits``
   * - tile netlist with the SI of ``g_alu[0].u_alu/flags[1]`` moved to another flop's D net
     - ``SCAN FAIL chain 2 of 608 flops: 641 wrong bits``
   * - top chain 0 listed as 3,510 flops (3,508)
     - ``SCAN FAIL chain 0 of 3510 flops: 32 wrong bits``
   * - top netlist with the SI of ``u_agc/arb_data[10]`` moved to another net
     - ``SCAN FAIL chain 0 of 3508 flops: 1477 wrong bits``
   * - tile netlist with a syntax error
     - ``MISS cgra_tile: verilator failed: %Error: ... syntax error``
   * - no ``verilator`` on the PATH
     - ``MISS cgra_tile: simulation did not finish: [Errno 2] No such file or directory: 'verilator'``

With the pattern of twice the longest chain, on the tile's ``9_final.v`` and the top's
``6_scan.odb`` of the rebuild from the committed files (rebuild-1 in ``runs/rebuild.rst``)::

   own-scan: cgra_tile: SCAN PASS 4 chains, 1827 shifts     (tile's 6_stitch.odb, chains 609, 609, 608, 608)
   own-scan: cgra_top: SCAN PASS 36 chains, 10497 shifts    (top chains 3,499, 3,499, 3,499 and 101)

and these bad inputs made it fail and exit non-zero:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - tile chain 1 listed as 610 flops (609)
     - ``SCAN FAIL chain 1 of 610 flops: 911 wrong bits``
   * - top chain 0 listed as 3,501 flops (3,499)
     - ``SCAN FAIL chain 0 of 3501 flops: 1747 wrong bits`` (the 64-bit pattern had shown 32 for such a miss)

Weaknesses: until own-checks-5 only 64 random bits passed through the top's longest chains, so a length off by two
showed 32 wrong bits (the pattern is now twice the longest chain); the flop models have no output delay and
rely on the simulator settling the clock tree before any flop updates, which the
tile's final netlist (with its tree and clock gates) passes but the top's final
netlist has not yet been given; scan enable is held at 1, so the model keeps only
the scan path; the message for a missing simulator says that the simulation did
not finish.

Threshold mix
-------------

``own_slvt.sh`` counts the logic cells of the latest database of each level
(taps, fill, decaps, SRAMs and tiles left out) by flavour. The array figure
counts the top's own cells and eight tiles. A database that openroad cannot read
gave::

   own-slvt: MISS cgra_tile: no cell count from build/own/bad/broken_build/cgra_tile/9_final.odb, see build/own/bad/slvt_broken/cgra_tile.log
   own-slvt: FAIL, 1 misses

Tile outline and clock tree
---------------------------

``own_clock.sh`` takes the latest tile database with a clock tree and runs one
openroad session for each of the slow, typical and fast corners, with only that
corner's Liberty loaded. Outline, utilization (cells, taps and macros over the
core) and pin edges are held to the specification's floorplan targets, with the
same bands as the floorplan check (1.2 within 0.02, 48% within 2 points). The
utilization target holds for the routed tile, so an unrouted database fails that
item. Parasitics are extracted on a routed database and estimated from placement
otherwise. Insertion delay is the late arrival of ``clk`` at every register and
macro clock pin, with the SDC's 5% derate, and skew is the spread of those
arrivals. The specification gives no target for either, so they are reported.
Without a database after the clock tree the check failed::

   own-clock: MISS no tile database with a clock tree (7_cts, 8_route or 9_final) under build/own/bad/empty_build/cgra_tile

Flat timing
-----------

``own_flat_timing.tcl`` runs in ``sta``, one session for each mode and corner. It
reads both final netlists, links ``cgra_top``, reads the top's SPEF and the tile's
SPEF once for each of ``u_tile0`` to ``u_tile7`` with ``-path``, and the top's SDC of
the mode with propagated clocks. The SPEF files are those that sign-off extracted
from each level's final layout (``build/signoff/<level>/parasitics``). Three
adjustments are made in run-time copies or after the SDC:

* Both netlists are flat, so a slash in a net name is part of the name. The SPEF
  copies declare ``|`` as the divider, or the reader would look for modules there.
* The kit's ICG falling arc has a ``when`` condition that disables its default arc
  while SE is held at 1. Without the copy of the sequential Liberty that drops it,
  no register behind a clock gate of the tile had a timed path in shift mode.
* The top's SDC sees the tiles as blocks, so the 10% SRAM derate of the tile's
  SDC is added.

Every loaded net must be annotated. Drivers without a load (the tree's dummy
clock loads and the unused AHB address bits) are counted and left out.

On the current databases the check fails because no final netlist or sign-off
parasitics exist::

   own-flat-timing: MISS func slow: top netlist build/cgra_top/9_final.v does not exist
   own-flat-timing: MISS func slow: tile parasitics build/signoff/cgra_tile/parasitics/SS.spef does not exist

It was exercised on the placed top (``5_place.odb``) and the tile after its clock
tree (``7_cts.odb``), written out with parasitics estimated from placement, with
``OWN_CLOCKS=ideal`` because the top has no tree yet. A propagated run on those
inputs read 2 ns of clock to output on the unbuffered clock nets and is not
shown. Each session took about 95 s with three threads.

======  ======  ============  ===========
Mode    Corner  Setup WNS     Hold WNS
======  ======  ============  ===========
func    slow    20.9 ps       -18.7 ps
func    fast    276.4 ps      -15.6 ps
shift   slow    680.1 ps      -18.7 ps
shift   fast    828.0 ps      -15.6 ps
======  ======  ============  ===========

The setup figure equals the top's placement report. The ten worst hold paths run
from DFE input ports into their first flops, which get no hold repair before the
top's clock tree.

Static drop per tile instance
-----------------------------

``own_ir.py`` reads ``report.json`` and ``ir/<net>.voltage.csv`` of the sign-off
runs of both levels. For each rail and each tile instance it adds the worst drop
at that instance's pins in the top's run to the worst drop in the tile's own run,
scales the sum by 1.25 and holds it to 3% of the supply. The supply is taken from
each run's ``ir_drop_mv`` and ``ir_drop_pct``, and the two runs must agree. A run
folder without an ``ir`` check that measured something fails. The tile's own drop
is that of its one run, so every instance carries the same figure.

On the current build neither sign-off run exists::

   own-ir: MISS build/signoff/cgra_tile/report.json does not exist; run signoff on this level first

On constructed run folders (0.7 V, 2.1 mV in the tile, 15.5 mV at the pins of
``u_tile7``) the arithmetic gave the expected 3.14% and failed::

   own-ir: MISS u_tile7 VDD 15.50 2.10 3.14 is over 3.0%

Results on the current databases
--------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``own-xcheck``
     - RTL, ``1_synth.v`` of both levels
     - pass, all ten control outputs known in all 400 cycles
   * - ``own-xcheck``
     - final netlists
     - not run, no ``9_final.v``
   * - ``own-scan``
     - tile ``6_stitch.odb``
     - pass, four chains of 645
   * - ``own-scan``
     - top ``6_scan.odb`` with the tile ``6_stitch.odb``
     - pass, top chains of 3,508, 3,508, 3,507 (``clk``) and 102 (``hclk``) and 32 tile chains of 645, 3,572 shifts in 46 min
   * - ``own-slvt``
     - tile ``7_cts.odb``, top ``5_place.odb``
     - pass, 0.08% in the tile, 0.26% in the top, 0.10% in the array
   * - ``own-clock``
     - tile ``7_cts.odb``
     - fail, 48.0% utilization on an unrouted database. Outline 112.320 x 134.460 um (1:1.197) and all 403 pins on the south edge pass.
   * - ``own-flat-timing``
     - final netlists and parasitics
     - fail, none exist
   * - ``own-ir``
     - sign-off runs
     - fail, none exist

Insertion delay and skew of ``7_cts.odb``, with parasitics estimated from
placement:

=======  ========  ========  ========  ========
Corner   Mean      Earliest  Latest    Skew
=======  ========  ========  ========  ========
slow     293.5 ps  277.3 ps  320.7 ps  43.4 ps
typical  217.0 ps  205.0 ps  237.8 ps  32.7 ps
fast     174.3 ps  164.5 ps  191.3 ps  26.8 ps
=======  ========  ========  ========  ========

The tile's ``6_stitch.odb`` and ``7_cts.odb`` are older than its current
``5_place.odb``, which comes from the outline of 108.432 x 129.600 um, so the tile
figures above belong to the previous outline.

Not checked
-----------

The simulations run without delays. They show connections, inversion and reset
values, and the shift timing is left to the shift mode of the sign-off timing
check. The final view of ``own-xcheck`` is skipped with a printed line while the
tile has no ``9_final.v``, and uses the top's synthesized netlist until the top has
its own. Flat timing places the port budgets at the mean arrival over all
registers of both levels, where sign-off of the top counts the top's registers
only.

Runs on the routed tile
-----------------------

On the databases of runs tile-eco-2 and top-cts-5:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-xcheck``
     - PASS on the RTL, on both synthesized netlists, and on the tile's final netlist under the top's synthesized one
       (10 control outputs known in every one of 400 cycles after 10 ns of reset)
   * - ``own-scan``
     - the tile's four chains (609, 609, 608 and 608 flops) shift a pattern through in 673 cycles; the top's chains,
       simulated from the scan stage's netlist with the eight tiles' final netlists, had not finished after 25
       minutes and were stopped, so the check did not pass (Icarus; see above for the Verilator runs)
   * - ``own-slvt``
     - PASS: tile 0.17%, top 0.63%, array 0.24%
   * - ``own-clock``
     - PASS: 108.432 x 129.600 um (1:1.195), 47.8% routed, all 403 pins on the spine edge; insertion 186.4 ps slow,
       136.4 ps typical and 107.8 ps fast
   * - ``own-flat-timing``, ``own-ir``
     - not run, since the top has no final netlist and no sign-off run

own-checks-3
------------

``make -k own-checks OWN_THREADS=4`` on the finish of top-signoff-3 (the top's route stage's database, finished
without the ECO) and the tile of tile-final-4, while top-signoff-3 ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-xcheck``
     - PASS on the RTL, the synthesized netlists and the final netlists of both levels (10 control outputs known in
       every one of 400 cycles after 10 ns of reset)
   * - ``own-scan``
     - PASS: the tile's four chains (1,282 shifts) and the top's 36 chains in the final netlists (3,508, 3,508,
       3,507 and 102 of its own, 32 tile chains; 7,080 shifts), Verilator
   * - ``own-slvt``
     - PASS: tile 0.17%, top 0.68% (265 of 39,117 cells), array 0.25%
   * - ``own-clock``
     - PASS: as before (tile unchanged)
   * - ``own-flat-timing``
     - MISS: hold -30.5 ps (slow) and -12.0 ps (fast), in both modes, from the tiles' output registers to the top's
       column registers (worst ``u_tile3/u_io/out_data[27]`` to ``u_column3/out_data[27]``). The tile's register
       clocks come 211 ps after its pin, and flat timing derates that part of the tree by 5% against the top's
       capture tree, which the tile's timing view cannot show. Setup +0.5 ps (slow) and +187.3 ps (fast); 2,775
       drivers without a load have no parasitics, every loaded net has them
   * - ``own-ir``
     - FAIL while top-signoff-3 ran (no report yet); run again after it: PASS, worst 1.28% (``u_tile1``, VSS; the
       top's 4.98 mV at the instance's pins and the tile's own 2.18 mV) of 3% at 1.25 times the workload's power

own-checks-4
------------

On the finish of top-vt-1 (``make top-final`` on the flow before its clock-split stage, when the Vt stage read the
ECO's database; that state of the flow was not kept as a commit) and the tile of tile-final-4:
``make -k own-xcheck own-scan own-slvt own-clock OWN_THREADS=1`` beside top-signoff-5, then
``make -k own-flat-timing own-ir OWN_THREADS=3`` on that run's parasitics and drop reports. A first pass of the
first four on the finish before the Vt swap gave the same results but for the SLVT share (0.68%).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-xcheck``
     - PASS on the RTL, the synthesized netlists and the final netlists of both levels (10 control outputs known in
       every one of 400 cycles after 10 ns of reset)
   * - ``own-scan``
     - PASS: the tile's four chains (1,282 shifts) and the top's 36 chains in the final netlists (3,499, 3,499,
       3,499 and 101 of its own, 32 tile chains; 7,062 shifts), Verilator
   * - ``own-slvt``
     - PASS: tile 0.17%, top 0.86% (343 of 39,892 cells), array 0.28%
   * - ``own-clock``
     - PASS: as before (tile unchanged)
   * - ``own-flat-timing``
     - PASS: setup +0.5 ps (slow) and +195.9 ps (fast) in func, +542.5 ps and +723.0 ps in shift; hold +6.0 ps
       (slow) and +3.7 ps (fast) in both modes, against -30.5 and -12.0 ps in own-checks-3, since the flow now times
       the tiles' arcs at 0.80 of their early delay in its hold repair; 2,776 drivers without a load have no
       parasitics, every loaded net has them
   * - ``own-ir``
     - PASS, worst 1.28% (``u_tile1``, VSS; the top's 5.00 mV at the instance's pins and the tile's own 2.18 mV) of
       3% at 1.25 times the workload's power

own-checks-5
------------

On the finish of top-vt-2 (``make top-final`` at commit 6db37ae) and the tile of tile-final-4:
``make -k own-xcheck own-scan own-slvt own-clock OWN_THREADS=1`` beside top-signoff-6, then
``make -k own-flat-timing own-ir OWN_THREADS=4`` on that run's parasitics and drop reports.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-xcheck``
     - PASS on the RTL, the synthesized netlists and the final netlists of both levels
   * - ``own-scan``
     - PASS: the tile's four chains (1,282 shifts) and the top's 36 chains in the final netlists (7,062 shifts)
   * - ``own-slvt``
     - PASS: tile 0.17%, top 0.86% (344 of 39,903 cells), array 0.28%
   * - ``own-clock``
     - PASS: as before (tile unchanged)
   * - ``own-flat-timing``
     - PASS: setup +0.5 ps (slow) and +195.7 ps (fast) in func, +540.6 ps and +724.5 ps in shift; hold +7.5 ps
       (slow) and +3.7 ps (fast) in both modes; 2,776 drivers without a load have no parasitics, every loaded net
       has them
   * - ``own-ir``
     - PASS, worst 1.28% (``u_tile1``, VSS) of 3% at 1.25 times the workload's power

own-checks-6: rebuild-2
-----------------------

``make -k -j 3 own-checks`` within ``make signoff`` of run rebuild-2 (commit c18b5b6), on the products of that run and
the sign-off parasitics of both levels; ``own-ir`` failed there because the top's sign-off report did not exist yet
(the top's run had collided with a second one, ``runs/rebuild.rst``) and passed when run again after top-signoff-7.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-xcheck``
     - PASS on the RTL, the synthesized and the final netlist
   * - ``own-scan``
     - PASS: tile 4 chains (609, 609, 608, 608), 1,827 shifts; top 36 chains, 10,497 shifts
   * - ``own-slvt``
     - PASS: tile 0.24%, top's own cells 0.45%, array 0.27% (limit 28%)
   * - ``own-clock``
     - PASS (tile outline 1:1.195, 47.8% routed, 403 pins on the spine edge; insertion 186.4 ps mean at SS)
   * - ``own-flat-timing``
     - PASS: func setup +6.2 ps (slow) and +191.0 ps (fast), hold +4.6 ps (slow) and +2.8 ps (fast); shift setup
       +591.6 and +739.3 ps, hold +4.6 and +2.8 ps
   * - ``own-tile-edge``
     - PASS (figures only): views against flat timing into the tiles setup up to +37.3 ps (slow) and +28.3 ps (fast)
       optimistic, hold pessimistic; out of the tiles setup up to +7.8 ps, hold up to +1.5 ps
   * - ``own-ir``
     - PASS, worst 1.28% (``u_tile1``, VSS) of 3% at 1.25 times the workload's power; every instance in the
       specification's Power grid section

own-checks-7: rebuild-3
-----------------------

``make -k -j 3 own-checks`` within ``make signoff`` of run rebuild-3 (commit bef200b), after both levels' sign-off
runs, on the products of that run and both levels' sign-off parasitics. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``own-xcheck``
     - PASS on the RTL, the synthesized and the final netlist
   * - ``own-scan``
     - PASS: tile 4 chains, 1,827 shifts; top 36 chains, 10,497 shifts
   * - ``own-slvt``
     - PASS: tile 0.24% (66 of 27,340), top's own cells 0.44% (171 of 38,827), array 0.27% (limit 28%)
   * - ``own-clock``
     - PASS (tile 47.8% routed)
   * - ``own-flat-timing``
     - PASS: func setup +6.2 ps (slow) and +193.0 ps (fast), hold +5.9 ps (slow) and +3.5 ps (fast); shift setup
       +596.7 and +743.7 ps, hold +5.9 and +3.5 ps
   * - ``own-tile-edge``
     - PASS (figures only): views against flat timing into the tiles setup up to +37.1 ps (slow) and +28.3 ps (fast)
       optimistic, hold pessimistic (worst -2.1 and -2.3 ps); out of the tiles setup up to +7.8 ps and +4.1 ps, hold
       up to +1.2 ps and +1.5 ps optimistic
   * - ``own-ir``
     - PASS, worst 1.28% (``u_tile1``, VSS) of 3% at 1.25 times the workload's power; every instance as own-checks-6
