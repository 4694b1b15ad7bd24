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

Buffer and inverter chains at the ports
---------------------------------------

On the top's global-routed database of rebuild-1 (rebuild-1-groute, 321 hold buffers) the check failed with 40
misses, none of them real. Hold repair had put a chain of eight BUFx2 cells between each DFE input and its register,
and the check followed at most three buffers from a port, so all 36 DFE inputs were reported without a register::

    MISS  port dfe_in_data[0] has no register
    MISS  port dfe_in_valid has no register
    ok    56 DFE and egress port registers checked, farthest 12.3 um from its pin

The scan walk had a second fault. It took the first buffer or inverter on a flop's output net. At global route some
of those nets also feed functional buffers and inverters, and the walk went down one of them instead of on to the
next flop's SI, so three of the top's own chains ended early::

    MISS  chain 0 has 311 flops and ends at '', not scan_out[0]
    MISS  1 scan chains stitched, 4 expected

The check now tells buffers and inverters by their pins and not by their names. Any cell that is not a block and
has exactly one signal input and one signal output counts, which takes in the HB delay cells and the CKINVDC clock
inverters. The rule was compared with the output functions in the kit's slow-corner liberty files for the 606
masters of the top's and tile's databases that have a liberty cell. It agreed on every one and marked 111 of them as
buffers or inverters. From an input port the check follows every branch of buffers and inverters to the first
register, macro pin or other cell, and from an output port it goes back through the drivers the same way. There is no
depth limit, and a cell already passed is not entered again. A port that reaches a macro pin, or no register at all,
is a miss. The scan walk and the tile chain test use the same forward walk. The scan walk takes the next flop's SI
before an output port, because the egress registers reach their ports through inverters. The check also starts
openroad with four threads now.

The three databases were checked in place, with the same arguments as the make targets, without running make::

    scripts/check_floorplan.tcl top build/cgra_top/5_place.odb
    scripts/check_floorplan.tcl tile build/cgra_tile/5_place.odb
    scripts/check_floorplan.tcl top build/cgra_top/8_groute.odb

.. list-table:: The check before and after the change, on rebuild-1's databases
   :header-rows: 1

   * - Database
     - Before
     - After
   * - top placement
     - pass, 92 port registers, farthest 12.4 um
     - pass, 92 ports and 92 registers, farthest 12.4 um, up to 2 buffers and inverters
   * - tile placement
     - pass, 45.6% before routing
     - pass, the same lines
   * - top global route
     - fail, 40 misses (36 DFE inputs, three chains, the chain count)
     - pass, 92 ports and 92 registers, farthest 12.3 um, up to 8 buffers and inverters

The lines that changed on the global-routed top were::

    ok    92 DFE and egress ports, 92 port registers checked, farthest 12.3 um from its pin, up to 8 buffers and inverters between
    ok    4 scan chains of 3499 3499 3499 101 flops
    check_floorplan: top build/cgra_top/8_groute.odb: every target met

The chain lengths are the ones the top's scan stage reported. The tile's stitched database was also checked, and its four
chains of 609, 609, 608 and 608 flops came out the same as before the change.

Failing case on the global-routed top
-------------------------------------

A scratch script, kept out of the repository, wrote a damaged copy of the global-routed top. It disconnected the D pin
of the register behind dfe_in_data[5]'s eight hold buffers, moved the register of dfe_in_valid 60 um east and the
register behind egr_valid's inverters 40 um west, and put the pin dfe_in_tag[0] on the east edge at the same height.
The check failed with exit status 1::

    MISS  port dfe_in_tag[0] is on the east edge, not west
    MISS  port dfe_in_data[5] reaches no register through 8 buffers and inverters
    MISS  register u_dist/in_tag\[0\]$_DFF_P_ of dfe_in_tag[0] is 466.0 um from its pin, limit 20
    MISS  register u_dist/in_valid$_DFF_P_ of dfe_in_valid is 63.7 um from its pin, limit 20
    MISS  register u_egress/egr_valid$_SDFFE_PN0P_ of egr_valid is 51.7 um from its pin, limit 20
    note  92 DFE and egress ports, 91 port registers checked, farthest 466.0 um from its pin, up to 8 buffers and inverters between
    check_floorplan: top /var/cache/chocorua/h1/8_groute_bad.odb: 5 misses

A missing database gave a miss and exit status 1, and an empty one the reader's error and status 1. A copy cut to
its first 4,000,000 bytes crashed openroad, which the check reported as ``child killed: segmentation violation``
with status 2.

None of the databases checked has a DFE or egress port that ends at a tile pin or at a logic cell, so those two
misses were not seen to fire. The top's scan, clock tree and detailed-route databases were not checked, and neither
make target nor ``make ci`` was run.
