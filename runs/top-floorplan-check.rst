Floorplan check
===============

``scripts/check_floorplan.tcl LEVEL ODB`` holds a placed database of either level,
and the signal layers that the level's flow files set, to the floorplan and scan
targets of the specification. It prints one line for every miss and exits 1 if there
is one, or if the database cannot be read.

==================  ======================================  ==========================================
Target              Tile                                    Top
==================  ======================================  ==========================================
utilization         48 +/- 2% (cells, taps, macros)         not judged
outline             height over width 1.2 +/- 0.02          not judged
keep-out            halo or blockage ring on every side     halo or blockage ring on every side
orientation         pins toward the core centre             pins toward the spine
pin sides           every signal pin on the south edge      DFE west and egress east in the spine's
                                                            height, AHB, hclk, hresetn and scan
                                                            north, clk and rst_n south in the
                                                            middle channel
port registers      not judged                              DFE and egress within 20 um (Manhattan)
channels            not judged                              at most 12 um between tiles in a row
spine               not judged                              every top cell and row in the spine
signal layers       up to M6 (pins, wires, flow settings)   up to M7, supply straps on M8 and M9
scan flops          every flop an SDFH once any is          every flop an SDFH once any is
scan chains         four, when stitched or SCAN_CHAINS set  four own, when stitched or SCAN_CHAINS set
tile chains         not judged                              scan_in and scan_out 4 to 35 reach the
                                                            tile pins of the port map
==================  ======================================  ==========================================

egr_ready has no register of its own (it drives the enables of the egress output and
skid registers), so it is noted and not measured.

Failing case
------------

A copy of the placed top was damaged by script: u_tile5 turned to R0, the pin
dfe_in_data[0] moved to the north edge, and the register of dfe_in_data[7] moved 60 um
into the spine. The check failed with exit status 1::

    MISS  u_tile5 (R0) has its pins on its south edge, not toward the spine
    MISS  port dfe_in_data[0] is on the north edge, not west
    MISS  register u_dist/in_data\[0\]$_DFF_P_ of dfe_in_data[0] is 262.1 um from its pin, limit 20
    MISS  register u_dist/in_data\[7\]$_DFF_P_ of dfe_in_data[7] is 61.9 um from its pin, limit 20
    check_floorplan: top build/top_pnr/bad/5_place_bad.odb: 4 misses

The undamaged database passed, with its farthest port register 14.2 um from its pin.

On the tile's placed database of the same time it reported five SRAMs without a
keep-out (their halos, set in the floorplan, are gone by placement) and a utilization
of 42.7% for the 116.208 x 138.780 um outline.

Not checked
-----------

The top has no scan stage yet, so its scan flops and chains were reported as not
inserted and not stitched, which is not a miss until a stage sets SCAN_CHAINS.

Router layers above the limit
-----------------------------

The top's route and ECO stages give the global router M8 with all of its capacity removed (see the top routing
record), while the detailed router stays on M7. The check accepts a setting one layer above the limit only where the
same script sets that layer's adjustment to 1.0, and notes it. With the ECO script's M8 adjustment changed to 0.9 in
the working tree, it reported ``MISS flow/top_eco.tcl routes signals up to M8, above M7`` and failed; with 1.0 it
passes on top-place-8.
