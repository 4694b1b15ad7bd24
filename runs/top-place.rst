Top placement
=============

The top's own logic is placed in the spine with the eight tiles fixed. Placement is
timing-driven, followed by electrical repair, setup repair with SLVT allowed, detailed
placement, a second repair and a final legalization. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and placement parasitics. The tile has no
timing view yet, so its ports are timed against a stand-in Liberty view with 60 ps
of setup and 320 ps from clock to output.

Causes and fixes
----------------

The first placement, on an early synthesis of the top, missed setup by 13.5 ps and
left scan_en with a 3.05 ns transition::

    scan_en                               320.00  385.33  -65.33 (VIOLATED)
    u_dist/g_tile[2].u_buffer/g_entry[9].u_gate/u_icg/SE  320.00 3052.20 -2732.20 (VIOLATED)

The functional SDC holds scan_en at 0 by case analysis, and repair_design does not
buffer a constant net. The flow now removes that case analysis before repair, so the
enable of all 221 clock gates gets a buffer tree.

Repair had closed setup to +2.2 ps before legalization, and 13.5 ps were lost after
it. Buffers that repair puts on the nets of the north pins land over the tiles, where
there are no rows, and are moved back into the spine by up to 141 um. Setup is now
repaired a second time after the first legalization.

check_placement stopped with ``vector::_M_range_check: __n (which is 563) >= this->size()
(which is 96)`` while the port fences were in the database. The fences hold the DFE
and egress registers at the ends of the spine during global placement and are then
removed, because the spine's rows do not start at the core's origin.

Results
-------

=============================  ========  ========  ======  =======  =====
Run                            WNS (ps)  TNS (ps)  Slew    Cells    SLVT
=============================  ========  ========  ======  =======  =====
early netlist, first script    -13.5     -65.4     29      29,472   0.1%
synthesized top, final script  +20.9     0.0       2       35,114   0.3%
=============================  ========  ========  ======  =======  =====

The final run reads::

    top place: 56 registers in the dfe port region
    top place: 36 registers in the egress port region
    max displacement          142.0 u
    top place: wns 20.9 ps, tns 0.0 ps, 35114 cells, 0.3% SLVT

The worst path runs from an egress FIFO count through the round-robin arbiter to
another FIFO's count, 26 cells deep. The farthest DFE or egress port register is
13.8 um from its pin. The worst hclk path starts at an AHB input, crosses the north
row on M7 and has 985 ps of slack.

Open
----

The two remaining transition misses (481 ps against 320 ps) are on one net,
cfg_target[1], which synthesis drives from a tie cell through a buffer across about
280 um of the spine. Repair skips it
as a constant net. Removing such buffers in the flow was tried twice and dropped.
Given a list of objects, remove_buffers stripped all 2,020 synthesis buffers. Given
names, it removed five, and the run reached repair_timing at -5.7 ns and was stopped
without a diagnosis. The buffer should not come out of synthesis.

Global placement diverges near the end (GPL-0323) and reverts to the iteration at an
overflow of 0.187. Legalization absorbs it in this run.

Hold, the clock tree and routing are not part of this stage.

Placement on the current tile abstract
--------------------------------------

Runs top-place-1 and 2 used a tile view of 116.208 x 138.780 um from an earlier tile netlist. Once N_ALU was set
to 4 the tile shrank to 108.432 x 129.600 um, and its abstract from the placed tile (run tile-place-4) now carries
the M6 supply pins and a slow-corner Liberty view written with ideal clocks. The top was floorplanned and placed
again on those views (run top-place-3)::

    top floorplan: die 468.720 x 289.440 um, tile 108.432 x 129.600 um, channel 11.664 um, spine 30.240 um
    top place: wns 60.2 ps, tns 0.0 ps, 35124 cells, 0.3% SLVT

The bounded crossing from the core's response register to the AHB read data has 644 ps of slack against its
1,017.25 ps bound. The drop run was not repeated on this die.

Placement with stand-in timing views
------------------------------------

Run top-place-4 repeats top-place-3 on the abstract of the placed tile with separated banks (tile-place-5). Its
timing views are that abstract's Liberty with every arc moved by the tile's own insertion delay from run tile-cts-5
(267.9 ps slow, 160.1 ps fast), which is how a routed tile's views will time its ports. The slack fell from +60.2 to
+11.8 ps, because the ideal-clock views of top-place-3 launched the tile's outputs at the clock edge::

    top place: wns 11.8 ps, tns 0.0 ps, 35398 cells, 0.4% SLVT

Pin plans and the placer (top-place-5 to 8)
-------------------------------------------

With the north pins spread evenly in name order (top-place-5, +13.7 ps), every ``scan_in`` port stood over column 0
and every ``scan_out`` port over column 3. The clock tree on that placement missed setup by 121.0 ps at the slow
corner (800.4 ps of TNS), all of it on ``scan_in`` nets in the functional mode, such as ``scan_in[18]`` to
``u_tile3/scan_in[2]``: 382.6 ps of unbuffered wire with a slew of 1,154.7 ps at the tile pin, whose timing view
sets no transition limit. The ports of each tile's chains now stand near the tile's column, ordered by column along
an evenly spread edge, with the host interface in the middle.

On that plan the placer kept the buffers of its own timing repair and left 2,079 of them at the die's origin
(top-place-6): legalization then failed (DPL-0036) after ``repair_design`` had found 3,097 slew violations and
inserted 10,743 buffers. With its repair made virtual (``-keep_resize_below_overflow 0``) the placer diverged
instead (top-place-7, GPL-0307). The stage now keeps the placer's default and moves every cell left outside the die
to the centre of the cells it connects, held to the spine, before legalization.
