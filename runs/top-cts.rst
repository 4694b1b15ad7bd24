Top clock tree
==============

``flow/top_cts.tcl`` (``make top-cts``) builds the trunk by script and the
local trees with the tree builder, balances them by measurement and repairs
timing at both corners. Clock wires are estimated on M5 and parasitics come
from placement.

Structure
---------

``clk`` enters at its south pin in the middle channel and rises about 140 um
to a root buffer at the spine's centre. The root drives a branch buffer
between each pair of tile columns, and each branch drives the taps of its two
columns, 64 um away on either side. Root, branches and taps are BUFx12f, so
the four taps are balanced by construction. Each tap drives a buffer under
each of its two tile clock pins and a column buffer, which roots the tree of
the column's own registers and clock gates. A register or clock gate belongs
to the column that it lies in.

The tree builder treats a clock gate as a sink, so each of the 221 gated nets
is given to it as a root of its own, as are the four column nets and
``hclk``. Its own latency balancing does not run on such roots (CTS-0179, no
paths found), so the flow balances after the build:

1. The registers of every clock gate and the ungated registers of each column
   are delayed by BUFx2 chains to the median gate of the column.
2. Each column is delayed as a whole, ahead of its column buffer, until its
   registers meet the registers of its two tiles. Those arrive later than the
   tile clock pin by the insertion delay in the tile's view (272.4 ps slow,
   162.6 ps fast in the stand-in). The columns are set to the mean of the
   offsets at the slow and the fast corner, because the tile's insertion
   shrinks less from slow to fast than the top's buffers do.

``hclk`` gets a tree of its own from its north pin (102 sinks).

Results
-------

Run ``top-cts-2`` (``make top-cts``, 4 threads), placement parasitics,
stand-in tile views, with the SDC's derates and uncertainty. Latency is the mean arrival at the top's
own registers, which the port budgets count from, and skew their spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup WNS (ps)
     - 6.2
     - 183.7
   * - hold WNS (ps)
     - 18.1
     - 4.0
   * - clk latency, mean (ps)
     - 550.7
     - 345.9
   * - clk latency, range (ps)
     - 510.2 to 588.7
     - 322.7 to 368.4
   * - clk skew (ps)
     - 78.5
     - 45.7
   * - DFE port registers about the mean (ps)
     - +8.5 to +15.1
     - +5.3 to +8.8
   * - egress port registers about the mean (ps)
     - -11.6 to -11.1
     - -9.6 to -9.1
   * - tile clock pins (ps)
     - 284.3 to 285.3
     - 196.9 to 197.4
   * - hclk latency (ps), skew (ps)
     - 155.0, 4.2
     - 102.7, 3.7

The worst register clock pin slew is 51.0 ps at the slow corner. The top has
38,276 cells, 0.8% of them SLVT, and the spine's rows are 51.1% full. The
balancing added 37 delay buffers, setup repair 21 buffers and 150 resized
cells, and hold repair 808 buffers.

Trials
------

The first trial gave the tap nets to the tree builder with the tile pins on
them. The builder put the clock gates and the tiles on one macro tree,
built no tree behind any gate, and its balancing found no paths from a tap
root. Setup after the tree was -959.7 ps. A second trial built the stock tree
from the clk pin. It also left the gated nets bare (clock pin transition
3.7 ns) and clocked the tiles 1.1 to 1.4 ns late, because the placed tile's
abstract gave its clock pin 467 fF. The stand-in view now gives the pin
15 fF, about a root buffer and its wire.

With the tile pins on the taps, the tap net drove the two pins of a column
with 171 ps of transition. Each pin now has a buffer of its own.

The scan stage's first chain order mixed clock groups, and hold repair then
met 7,800 endpoints and stopped at the buffer limit. With the order by clock
group, 370 endpoints needed hold buffers.

=============================  ==========  ==========  ===========
Run                            Setup WNS   Hold WNS    Hold bufs
=============================  ==========  ==========  ===========
top-cts-1, chains by location  +10.2       stopped     7,770
top-cts-2, chains by group     +6.2        +4.0        808
=============================  ==========  ==========  ===========

The worst setup path after the tree runs from an egress FIFO count through
the round-robin arbiter to ``u_egress/arb_data``, between columns 1 and 2.
Its launch and capture branches share only the root, and the derates on
about 460 ps of unshared clock path on each side cost about 45 ps. Repair
brought it from -83.5 ps to +10.3 ps with SLVT swaps and sizing.

Not checked
-----------

The runs used the placement of run top-place-2 (die 499.824 x 307.800 um),
not that of top-place-3. All figures rest on the stand-in tile views (the placed tile's abstract with
its arcs moved by the insertion delay of the tile's own tree run), not on the
routed tile's views. The clock pin slew limit of 60 ps applies at the typical
corner, which is not loaded here.

The floorplan check passes on the scan database. On the tree stage's database
it reports the DFE input registers and chains 0 to 2 as missing, because it
follows each net forward through the first buffer it meets and for a few
buffers only, and hold buffers now sit on those nets. The scan check, which
follows each SI back to its source, passes on the same database::

   scan check: 10625 scan flops in chains of 3508 3508 3507 102, each on one clock, no synchronizer at an end

Current floorplan
-----------------

Run top-cts-3 builds the tree on top-place-4 with the same stand-in views (4 threads). From
``build/cgra_top/reports/7_cts.rpt`` of that run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Mean latency (ps)
     - Skew (ps)
     - DFE registers about the mean (ps)
     - Egress registers about the mean (ps)
   * - slow
     - 12.2
     - 2.1
     - 534.3
     - 68.2
     - -5.3 to -0.7
     - -8.2 to -3.3
   * - fast
     - 184.9
     - 3.0
     - 332.2
     - 39.9
     - -2.6 to +0.7
     - -7.1 to -4.1

The tile clock pins are reached at 272.4 to 273.6 ps (slow), so with the tile's 267.9 ps of insertion its registers
sit near the top's mean. hclk has 148.3 ps of latency and 3.3 ps of skew at the slow corner. The top then has 38,412
cells, 0.7% SLVT, and its spine rows are 55.0% full.

Leaf split in the tree stage (trial ctsA)
-----------------------------------------

The clock split stage after the ECO (top-clock-1) put a second driver on nine clock leaves that extraction found over
55 ps at the slow corner, and routed them again for 97 minutes. The leaves were over the limit as the tree builder
made them. For hclk, with 101 sinks in a strip of 182 x 10 um, the builder stopped its H-tree at 15 sinks a branch
and made no leaf level (``Leaf buffers 0``), so its third level drove up to 15 registers across 78 um. A second
``clock_tree_synthesis`` call for hclk alone with smaller clusters stopped with ``CTS-0065`` (normalized values in
the LUT out of range) in the characterization, so per-clock builder settings could not be used.

The tree stage now splits such leaves itself (``scripts/top_back_split.tcl``), before the balancing: each clock net
whose register pins exceed 45 ps at the slow corner on the placement estimate gets a second driver of the same
master on the same input net, which takes the half of the sinks on the far side of the net's longer extent. The
placement estimate read the worst leaves 5 to 10% below extraction (87.1 ps for ``clknet_3_1_0_hclk``, which
extraction had put at 93.0 ps), hence 45 ps for the flow's 55. Trial ctsA ran the stage on rebuild-1's scan
database (4 threads), then the global route stage of the same commit on its result:

.. list-table:: Clock tree and global route, rebuild-1 against ctsA
   :header-rows: 1

   * - Figure
     - rebuild-1
     - ctsA
   * - second drivers
     - none
     - 21 (four on hclk), in two rounds
   * - worst register clock pin slew, slow, after the tree (placement estimate)
     - 87.1 ps
     - 45.4 ps
   * - hclk skew, slow and fast
     - 21.9, 22.4 ps
     - 15.0, 11.5 ps
   * - setup and hold after the tree, slow
     - +10.9, -2.2 ps
     - +9.5, -2.2 ps
   * - worst register clock pin slew, slow, at global route
     - 114.0 ps
     - 53.2 ps
   * - setup after the global route's repair, slow
     - +7.0 ps (margin 10 ps)
     - +30.2 ps (margin 35 ps)
   * - hold after the global route's repair, slow and fast
     - +5.0, +5.0 ps
     - +5.1, +5.0 ps
   * - cells, SLVT, spine rows
     - 39,869, 0.6%, 40.5%
     - 39,894, 0.6%, 40.5%
   * - wire, overflow
     - 650,480 um, none
     - 650,285 um, none

The global route stage of ctsA also repairs setup 35 ps inside the period, the loss that extraction showed on the
egress arbiter's paths in top-route-8. One round reached +30.2 ps with no second round. Whether the extracted leaves
stay under 55 ps, and whether the extracted setup stays positive, will be read on the routed top.
