Top scan insertion
==================

``flow/top_scan.tcl`` (``make top-scan``) works on the placed top. Every
DFFHQN of the top is rebuilt as the SDFH of the same drive and Vt, under its
own name and at its own place, with SE on ``scan_en``. The flops are then
stitched by location into the top's four chains and written to
``build/cgra_top/scan_chains.txt``. The tile chains 4 to 35 pass through the
top as the RTL wires them.

========  =====  ======  ======================================
Chain     Clock  Flops   Ports
========  =====  ======  ======================================
0         clk    3,508   ``scan_in[0]``, ``scan_out[0]``
1         clk    3,508   ``scan_in[1]``, ``scan_out[1]``
2         clk    3,507   ``scan_in[2]``, ``scan_out[2]``
3         hclk   102     ``scan_in[3]``, ``scan_out[3]``
========  =====  ======  ======================================

The table is that of the first netlist. On the netlist synthesized without FSM recoding (top-place-10 on, and
rebuild-1) the chains hold 3,499, 3,499, 3,499 and 101 flops.

The clk flops are cut into three strips of equal count by x. A chain runs out
along the south half of its strip and back along the north half, so both ends
lie at the strip's inner end. The flops of every clock gate, and the ungated
flops of each 10 um of the spine, are taken as one group, and inside a group
the flops are walked in columns 2.16 um wide. The RTL ties ``scan_out[3:0]``
low through a buffer, which is kept as the port buffer once its tie cell is
gone.

Both flops of every ``sync_2ff`` and ``reset_sync`` are kept away from the
first and last place of each chain.

Chain order and hold
--------------------

The first order walked each strip in columns regardless of clock gates.
Neighbours then sat under different gates, and once the tree was built and
balanced to the tiles (about 550 ps of latency at the slow corner) the
on-chip variation of the branches that they did not share broke hold on most
links. Hold repair in the tree stage stopped at the buffer limit::

   [INFO RSZ-0046] Found 7800 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7770 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The order now follows the clock groups, so that most links share their
clock path down to a leaf buffer.

Constant nets
-------------

Synthesis drives ``cfg_target[1]`` and eight other constants from a tie cell
through a buffer that spans the spine, and repair skips such nets. The scan
stage moves the loads of those nine buffers onto their tie nets and gives
them ties of their own (``repair_tie_fanout``, 180 ties inserted). The
transition misses of the placed top (481 ps on ``cfg_target[1]``) are gone.

Check
-----

``scripts/top_back_scan_check.tcl`` reads the database and the chain file.
It holds every scan flop to exactly one chain, follows each SI back through
buffers to the QN before it or to ``scan_in[k]``, follows ``scan_out[k]`` to
the last QN, traces each clock pin to its port (clk for chains 0 to 2, hclk
for chain 3), checks SE against ``scan_en`` and rejects a synchronizer flop at
either end. The make flow runs it on ``6_scan.odb`` and on ``9_final.odb``.
On the scan database it reads::

   scan check: 10625 scan flops in chains of 3508 3508 3507 102, each on one clock, no synchronizer at an end

It was seen to fail on a chain file with two flops swapped and a first
synchronizer stage moved to the end of chain 3 (seven misses, exit status 1),
and on the placed database, which has no scan flops.

Not checked
-----------

These runs used the placement of run top-place-2 (die 499.824 x 307.800 um,
tile 116.208 x 138.780 um). The stage was not yet run on the placement of
top-place-3. No shift simulation of the top's chains was run. The chains of the tiles are
only traced through the top by the floorplan check.
