Chocorua-CGRA integration
=========================

``cgra_top`` is a hard block of 468.720 x 299.430 um on ASAP7. Eight ``cgra_tile`` instances stand in two rows of
four around a central spine that holds all of the top's own logic. The DFE interface leaves at the west end of the
spine, the egress interface to the demapper at the east end, and the AHB-Lite, scan and fabric reset ports at the
north edge. The block takes its supply only from bumps placed on its own M9 pads. It runs ``clk`` at 983.04 MHz
(1017.25 ps) and ``hclk`` at 400 MHz (2.5 ns), asynchronous to each other. This document gives what a chip team needs
to place, supply, clock, reset and test the block. The behaviour at the ports is given in the Chocorua-CGRA interface
document and the design in the Chocorua-CGRA specification.

The hand-off set, the clock latencies and the hand-off section come from release 1.0, run rebuild-3 (``make
signoff`` of commit bef200b: sign-off runs tile-final-10 and top-signoff-8, own checks own-checks-7, hand-off
handoff-4). Run rebuild-5 built the block again with the distributor's start alignment after a paused round, which
release 1.0 lacks; both levels are signed off (tile-final-13, top-signoff-10), and the Power and IR drop sections take their figures
from it (top-signoff-10, tile-final-13, own-checks-9). The hand-off set of rebuild-5 passed its checks (handoff-6),
but the clock latencies and the hand-off section below are not measured again here. Sections that name an earlier run (top-signoff-6, own-checks-5, tile-final-4)
give that run's figures, which were not measured again where the section says so; the tile's figures are the same
in every run since tile-final-6, as the tile repeated byte for byte.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 468.720 x 299.430 um (140,349 um2), core equal to the die
   * - orientation
     - R0. The views and the bump list describe the block in R0, the only orientation in which it was built and
       checked.
   * - tiles
     - ``u_tile0`` to ``u_tile3`` in R0 at y = 169.830 um, ``u_tile4`` to ``u_tile7`` in MX at y = 0, in columns at
       x = 0, 120.096, 240.192 and 360.288 um. Each tile is 108.432 x 129.600 um.
   * - spine
     - y = 129.600 to 169.830 um over the whole width, with channels of 11.664 um between the tile columns

The pins below were read from the floorplan database of rebuild-1, whose floorplan stage and die are those of the
signed-off build. No later stage moves a pin.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer and shape
     - Position (um)
   * - west, x = 0
     - ``dfe_in_valid``, ``dfe_in_tag``, ``dfe_in_data``, ``dfe_agc_valid``, ``dfe_agc_tag``, ``dfe_agc_data``, upward
     - M4, 0.6 x 0.024 um, 0.432 um apart
     - y = 137.820 to 161.580
   * - east, x = 468.720
     - ``egr_ready``, ``egr_valid``, ``egr_tag``, ``egr_data``, upward
     - M4, 0.6 x 0.024 um, 0.432 um apart
     - y = 141.948 to 157.500
   * - north, y = 299.430
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en``, ``scan_in``, ``scan_out`` (189 pins)
     - M7, 0.032 x 0.6 um, in the gaps between the M7 straps
     - x = 3.600 to 465.424
   * - south, y = 0
     - ``clk``, ``rst_n``, in the channel between ``u_tile5`` and ``u_tile6``
     - M7, 0.032 x 0.6 um
     - x = 233.488 and 233.744

On the north edge the host interface runs in name order from ``hclk`` (x = 52.240 um) and ``hresetn`` (54.800 um)
through the ``ahb_*`` ports (57.360 to 413.968 um) to ``scan_en`` (416.784 um). The top's own scan ports stand on
either side of it, ``scan_in[3:0]`` at 42.0 to 49.9 um and ``scan_out[3:0]`` at 419.1 to 427.0 um. The 16 scan
ports of each tile column stand together: ``u_tile0`` and ``u_tile4`` at 3.6 to 39.2 um, ``u_tile1`` and
``u_tile5`` at 178.7 to 214.5 um, ``u_tile2`` and ``u_tile6`` at 371.5 to 408.6 um, and ``u_tile3`` and ``u_tile7``
at 429.6 to 465.4 um.

Each DFE and egress input goes to a flop, and each output comes from a flop, within 20 um of its pin. The exception
is ``egr_ready``, which drives the enables of the egress output and skid registers. The AHB, scan and reset registers
sit in the spine, about 140 um from their pins over the tiles on M7.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
   * - M1
     - supply rails only
   * - M2 to M7
     - signals of the top (M2 to M6 inside the tiles), clocks on M4 to M7, and the grid's M2, M5, M6 and M7 straps
   * - M8, M9
     - power only: the grid's M8 and M9 straps and the bump pads on M9

The block leaves no layer free over its outline. Its abstract is written with each occupied layer obstructed over
the whole outline (``write_abstract_lef -bloat_occupied_layers`` in ``flow/top_model.tcl``), so chip-level wires
must go around it. The kit's stream map has no pad layer above M9, so the pads are M9 shapes.

The block keeps its own cells 2 um clear of each tile, which carries a 2 um halo. It sets no keep-out outside its
outline, and none was checked. The spine rows run to the west and east edges, and the outermost bump pads come
within 1.36 um of those edges and within 16.7 um of the north and south edges.

Supply
------

Bumps
~~~~~

The block has one supply, VDD and VSS at 0.7 V (typical corner). The chip's bumps land on 60 pads on a 50 um pitch,
ten columns and six rows, with VDD and VSS alternating in both directions. Each pad is a 16 um square of M9 centred on
its bump, drawn as three 3 um bars and joined to the block's M9 straps of its net. The bump centres are as follows.

.. list-table:: Bump map (centres in um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 9.36
     - 59.36
     - 109.36
     - 159.36
     - 209.36
     - 259.36
     - 309.36
     - 359.36
     - 409.36
     - 459.36
   * - 274.72
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 224.72
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 174.72
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 124.72
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 74.72
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 24.72
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The machine-readable list is ``signoff/cgra_top.bumps.toml``, written by ``scripts/top_back_bumps.py`` from the die
size. It gives nine IR source points on each pad, at the pad's centre and 6 um apart in x and y, and the bump centre
is the middle point of each group of nine. The grid stage writes the same list and, in ``bumps_VDD.vsrc`` and
``bumps_VSS.vsrc``, the pad centres with their 16 um size. The pads themselves are not supply pins. In the grid
database (rebuild-1) the block's VDD and VSS pins are only short stubs where the M1, M2, M6 and M8 straps meet the
west and east edges. The hand-off LEF was not inspected for this, so the bump positions must be taken from the bump
list. The grid is given in the specification's Power grid and IR drop section.

Power
~~~~~

Power is that of the testbench's sustained workload (``+test=workload``) over its measured window, in which the DFE
sends one sample in every cycle, at the typical corner. VDD and VSS carry the same current.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - 1.25 times the workload
     - Run
   * - power of the block
     - 192.2 mW
     - 240.3 mW
     - top-signoff-10
   * - of which the eight tiles, 22.63 mW each
     - 181.0 mW
     - 226.3 mW
     - tile-final-13
   * - of which the SRAMs, at their fixed 13 mW a tile (estimate)
     - 104 mW
     - 130 mW
     - the specification's estimate
   * - current in VDD and in VSS at 0.7 V
     - 275 mA
     - 343 mA
     -
   * - mean current of a bump, 30 bumps a rail
     - 9.2 mA
     - 11.4 mA
     -

The current of each bump was not reported. Activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM power is an estimate. The power figures are therefore estimates.

IR drop
~~~~~~~

Sign-off places ideal sources of 0.7 V at the bump points, so the drop of the package, the bumps and the chip's own
supply network is not part of these figures. The limit is 3% per rail at each tile instance at 1.25 times the
workload's power, of which the tile takes 0.4% and the top 2.0% at the workload's power.

.. list-table:: Static drop per tile instance
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - top, worst anywhere, at the workload's power with each tile at 22.63 mW
     - 0.77%
     - 0.83%
     - 2.0%
     - top-signoff-10
   * - inside a tile, at its 22.63 mW (the same in all instances)
     - 0.348% (2.44 mV)
     - 0.334% (2.34 mV)
     - 0.4%
     - tile-final-13
   * - top at the instance's pins plus the tile's own, at 1.25 times, worst instance
     - 1.32% (``u_tile3``)
     - 1.45% (``u_tile1``)
     - 3.0%
     - own-checks-9

The specification's Power grid and IR drop section gives the table per instance. Dynamic drop and current density
were not measured.

Clocks
------

``clk`` enters at the south pin in the middle channel and runs as a balanced trunk along the spine to the tiles and
the top's registers. ``hclk`` enters at the north edge and feeds the AHB slave in the middle of the spine.

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean arrival of the port's clock at the block's own registers (``at_mean_arrival``
in the constraints), not from the clock pin. The tiles' registers are not part of that mean. The chip's tree must
therefore clock the DFE and the demapper with this latency, counted from the block's ``clk`` pin, for the budgets to
hold. The figures come from the finished top of run rebuild-3 (commit bef200b, ``build/cgra_top/reports/9_final.rpt``,
after the Vt stage, with the routed tile's views and the top's extracted parasitics).

.. list-table:: ``clk`` latency at the top's registers
   :header-rows: 1

   * - Corner
     - Mean latency from the ``clk`` pin
     - DFE port registers about the mean
     - Egress port registers about the mean
     - Tile ``clk`` pins
   * - slow
     - 515.6 ps
     - -0.1 to +4.1 ps
     - -14.9 to -10.7 ps
     - 242.1 to 253.6 ps
   * - fast
     - 313.9 ps
     - +0.7 to +3.6 ps
     - -13.7 to -10.1 ps
     - 160.3 to 170.2 ps

The typical corner is not in the flow's report. Sign-off holds each port register within 5% of the period of the
mean arrival (50.9 ps for ``clk``). ``hclk`` reaches the AHB slave's registers at a mean of 186.7 ps (182.9 to 191.2
ps) at the slow corner and 130.3 ps (126.7 to 135.5 ps) at the fast corner, in the same run. The top's tree of
that flow was not the same from build to build (its mirroring step, ``runs/rebuild.rst``): rebuild-2 gave 514.4 ps
and 312.6 ps, and the earlier build (top-vt-2) 502.6 ps and 301.1 ps. From commit 5d3d0a0 the top's flow mirrors
cells in a fixed order and repeated through global route (rebuild-4), but no top of that flow has been signed off,
so the figures here stay rebuild-3's. Only the figures of the set that is handed over hold for it.

Port budgets
~~~~~~~~~~~~

Each budget counts from the mean arrival of its clock at the block's registers, at the minimum as well as the
maximum. Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output loaded with 5 fF in the constraints. On the
block's side the constraints add 30 ps of setup uncertainty on ``clk``, 75 ps on ``hclk``, 8 ps of hold uncertainty
on both and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input and output delay, maximum
     - Minimum
     - Left to the block, before uncertainty
   * - ``dfe_in_*``, ``dfe_agc_*``
     - ``clk``
     - both
     - 660 ps
     - 0
     - 357 ps
   * - ``egr_*``
     - ``clk``
     - both
     - 460 ps
     - 0
     - 557 ps
   * - ``ahb_*``
     - ``hclk``
     - both
     - 1.1 ns
     - 0
     - 1.4 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``hclk`` for bit 3
     - shift
     - 4 ns
     - 0
     - 6 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``hclk`` for bit 3
     - func
     - 350 ps
     - 0
     - 667 ps on ``clk``

``rst_n`` is bounded to 1017.25 ps and ``hresetn`` to 2.5 ns from the pin to the first stage of its synchronizer,
with no hold check. All port budgets were met at the slow, typical and fast corners in both modes on extracted
parasitics (top-signoff-6).

Resets
------

``rst_n`` resets the core domain (``clk``) and ``hresetn`` the fabric domain (``hclk``). Both are active low and
asynchronous at their pins. No register of the block has an asynchronous reset. Each pin is sampled as data by two
flops on its domain's clock, and the domain's other flops reset synchronously from the second, so a change at the pin
reaches the domain's registers at the third rising edge of its clock, counted from the first edge that samples it.
Both clocks must therefore run while a reset is asserted.

Each reset must be held low for at least 10 ns (four ``hclk`` cycles), so that the synchronizers on both sides of
each crossing see it. The two resets are independent. Either can be asserted alone, at any time and in any order, or
both together. At power-up the outputs are unknown until both resets have been held low for 10 ns with both clocks
running. With that sequence and all inputs idle, no control output of the block or of any tile was unknown in the
400 ``clk`` cycles after release, on the RTL and on the final netlists (own-checks-5).

.. list-table::
   :header-rows: 1

   * - Case
     - At the ports
   * - ``rst_n`` low, ``hresetn`` high
     - The DFE input and ``egr_ready`` are ignored, and ``egr_valid`` and ``dfe_agc_valid`` are low. Each NONSEQ or
       SEQ transfer gets ERROR. The SRAMs keep their contents.
   * - first cycles after ``rst_n`` rises
     - All tiles are idle and the timer is stopped, so DFE samples are discarded and ``egr_valid`` and
       ``dfe_agc_valid`` stay low until the host has armed a tile and it has started. A transfer within 4 ``hclk``
       cycles of the rise, the first cycle included, gets either ERROR with no effect or is served normally, and
       its response always matches its effect. From the fifth ``hclk`` cycle on, transfers are served normally.
   * - ``hresetn`` low, ``rst_n`` high
     - ``ahb_hreadyout`` is high with an OKAY response and no transfer is taken. The master must drive IDLE while
       ``hresetn`` is low, as AHB-Lite requires. The DFE, egress and AGC ports keep running.
   * - first cycle after ``hresetn`` rises
     - A transfer is taken. ``ahb_hreadyout`` stays low until the slave's reset has ended and any handshake from
       before the reset has finished, and the transfer is then served normally.
   * - both low
     - as ``hresetn`` low and ``rst_n`` low, with no handshake left over

A reset in the middle of an AHB transfer is resolved as listed in the interface document's section on resets at the
ports.

Test
----

All flops of the block are mux-D scan flops. ``scan_en`` is held at 0 in function mode and at 1 in shift, where
both clocks come from the tester at 10 ns (100 MHz). It drives the SE pins of all scan flops and clock gates through a
buffer tree, so the clock gates are open in shift. Both modes treat it as a constant, so its transitions between
shift and capture are not timed.

The block has 36 chains, each with its own ``scan_in`` and ``scan_out`` port. The top's four chains were stitched by
clock group, and no chain crosses a clock domain. The scan flop (SDFH) has only a QN output, so each stage inverts,
and a chain of odd length returns its input inverted.

.. list-table:: Scan chains
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[0]`` to ``scan_in[2]``, ``scan_out[0]`` to ``scan_out[2]``
     - top chains 0 to 2
     - ``clk``
     - 3,499 each
   * - ``scan_in[3]``, ``scan_out[3]``
     - top chain 3
     - ``hclk``
     - 101
   * - ``scan_in[4+4t]``, ``scan_out[4+4t]``
     - chain 0 of ``u_tile<t>``
     - ``clk``
     - 609
   * - ``scan_in[5+4t]``, ``scan_out[5+4t]``
     - chain 1 of ``u_tile<t>``
     - ``clk``
     - 609
   * - ``scan_in[6+4t]``, ``scan_out[6+4t]``
     - chain 2 of ``u_tile<t>``
     - ``clk``
     - 608
   * - ``scan_in[7+4t]``, ``scan_out[7+4t]``
     - chain 3 of ``u_tile<t>``
     - ``clk``
     - 608

The top's lengths are those of its netlist from top-place-10 on, shifted in the final netlists by own-checks-4 and
own-checks-5, and the tile's are those of tile-final-4, which gives 10,598 and 8 x 2,434 flops in all. A full load
takes 3,499 shifts, 35 us at 10 ns. Shift mode was timed and met at all corners (top-signoff-6), and a random pattern
shifted through all chains of the final netlists (own-checks-5). That simulation has no flop output delay and carried
only 64 random bits through the longest chains. No test patterns were generated and fault coverage was not measured.

In function mode the chains carry no data, but their ports are still timed, with 350 ps of input and output delay
from the mean arrival of ``clk`` (``hclk`` for bit 3). That is what is left of the cycle after the tile's half-period
budget and the route from the north edge.

Hand-off set
------------

``make handoff`` copies each level's set to ``build/handoff/cgra_top`` and ``build/handoff/cgra_tile``, with the
routed database of each level, checks each view against its source (the LEF's outline and pins against the
database, five arcs of each Liberty against OpenSTA on the netlist and that corner's SPEF, both SDCs read back by
OpenSTA with no warning), and writes ``manifest.sha256`` with the checksum of every file only when every check
passed (the run record of the hand-off). The top's set is what the chip team places. The tile's set serves flat
timing of the block and the tile-edge figure below.

The top's views are made by ``make top-views handoff`` on the finished top; those handed over come from run
rebuild-3 (below).

.. list-table:: Top views
   :header-rows: 1

   * - File
     - View
     - Corner or mode
   * - ``cgra_top.gds``
     - layout, with the tiles' GDS merged and the SRAMs as empty cells
     - all
   * - ``cgra_top.lef``
     - abstract, pins and full-outline obstructions, written with the slow model
     - all
   * - ``cgra_top_slow.lib``, ``cgra_top_typical.lib``, ``cgra_top_fast.lib``
     - timing models, each corner written separately, from the functional constraints without ``set_driving_cell``
     - SS, TT and FF, function mode only
   * - ``cgra_top.v``
     - netlist without fill
     - all
   * - ``cgra_top_slow.spef``, ``cgra_top_fast.spef``
     - parasitics of the finish, the same in both files because the kit has one extraction rule set
     - slow and fast, none written for typical
   * - ``cgra_top.func.sdc``, ``cgra_top.shift.sdc``
     - constraints
     - function and shift

The tile's views of record were made by ``make tile-views`` on the finish of tile-eco-2 (flow of commit 307a8e6) and
judged by tile-final-4, and made again by rebuild-1 at commit 28b1239. Those views carried the tile-edge errors
described below. The present tile views are written by the fixed script on the tile of tile-final-6.

.. list-table:: Tile views
   :header-rows: 1

   * - File
     - View
     - Corner or mode
   * - ``cgra_tile.gds``
     - layout, SRAMs as empty cells
     - all
   * - ``cgra_tile.lef``
     - abstract with full-outline obstructions
     - all
   * - ``cgra_tile_slow.lib``, ``cgra_tile_typical.lib``, ``cgra_tile_fast.lib``
     - timing models, each corner written separately, with the port delays of the tile's functional constraints
     - SS, TT and FF, function mode only
   * - ``cgra_tile.v``
     - netlist, with its fill and tap cells, which have no timing view
     - all
   * - ``cgra_tile_slow.spef``, ``cgra_tile_typical.spef``, ``cgra_tile_fast.spef``
     - parasitics, the same in all three files
     - all
   * - ``cgra_tile.func.sdc``, ``cgra_tile.shift.sdc``
     - constraints
     - function and shift

The set handed over is that of run rebuild-3 (commit bef200b): ``make handoff`` within its ``make signoff`` copied
and checked both levels' sets, and every check passed and printed the manifests (handoff-4): the top's LEF (286 pins,
468.720 x 299.430 um), its three Liberty models (setup and hold arcs within 0.01 ps of sta on the netlist and SPEF,
clock-to-output arcs within 0.4 ps) and both SDC files in both modes. The top's models are judged by sign-off runs
top-signoff-8 and the tile's by tile-final-10.

The top's clock-to-output tables are not the model writer's own. OpenSTA's ``write_timing_model`` moves an output's
arrival along the load axis by the driver cell's lumped table, which leaves out the resistance of the port's wire in
front of the load; the host-edge outputs run about 130 um from the spine's rows to the north edge, and the writer's
tables were up to 7.5 ps optimistic at 20 fF and 70 ps at 92 fF (``ahb_hrdata[9]``). The model stage times every
table point at or above the output net's own capacitance (the pin's ``capacitance`` in the model) on the extracted
net with that load on the port (``scripts/top_model_outputs.tcl``); points below it, which no load can reach, are
extrapolated. The load axis is the output net's whole capacitance, the block's part included, as the writer defines
it. Both SDC files source the sign-off installation's ``sdc.tcl`` for its procedures, so they cannot be read without
it. For shift timing no model exists, and the netlist, parasitics and shift constraints must be used.

Tile edges in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow, its timing models and its sign-off see each tile through the tile's timing model, which holds one
delay per arc. The reference for the paths that cross a tile's edge is flat timing of both final netlists with the
parasitics of both levels (the own check ``own-flat-timing``). On the finish of top-route-7 (own-checks-3) flat timing
missed hold by 30.5 ps at the slow corner and 12.0 ps at the fast corner on paths from the tiles' output registers
to the top's column registers, which the views showed met. On the worst of them, ``u_tile3/u_io/out_data[27]`` to
``u_column3/out_data[27]``, the view read +13.6 ps and flat timing -30.5 ps at the slow corner, because the tile's
part of the path came to 0.83 of the view's arc.

The cause was in the tile's views (the run record of the tile views). Their constraints kept the 5 fF output
load, whose delay stayed in every clock-to-output arc, each output had only the arc of its latest path, and the
setup and hold checks had lost the constraints' derates. The views are now written without the load, with the
checks measured under the derates and a second clock-to-output arc for each output from its earliest path (its
``when`` condition, ``clk``, holds after every rising edge, so it applies to every path). The top's flow no longer
derates the tiles' arcs beyond the constraints' 0.95 and 1.05.

Every tile-boundary pin of the eight instances was compared between the views and flat timing with each boundary
net built as one parasitic network (``scripts/own_tile_edge.tcl``), on the top's synthesized netlist without top
wires (run tile-views-2). View minus flat slack, worst and mean:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow
     - Fast
   * - tile output to top register, hold
     - +1.0, +0.2 ps
     - +1.9, +0.2 ps
   * - tile output to top register, setup
     - +0.4, +0.1 ps
     - +0.5, -0.1 ps
   * - top register to tile input, hold
     - -1.8, -4.4 ps
     - -1.1, -2.4 ps
   * - top register to tile input, setup
     - +12.0, +8.6 ps
     - +4.6, +3.4 ps

A positive figure is optimism of the views. The setup checks at the tile's inputs are scalars measured at zero input
slew, so with the 21 to 60 ps that a driver gives a tile pin they read up to 12 ps optimistic at the slow corner.

The same comparison on the routed top before its ECO (run tile-views-4: top-route-10's netlist and extracted SPEF,
the tile of tile-final-7), with the top's wires on every boundary net, gave larger figures at the tiles' inputs:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow
     - Fast
   * - tile output to top register, hold
     - +1.1, -0.9 ps
     - +1.4, +0.1 ps
   * - tile output to top register, setup
     - +8.6, +2.7 ps
     - +5.4, +0.6 ps
   * - top register to tile input, hold
     - -2.1, -19.0 ps
     - -2.3, -11.8 ps
   * - top register to tile input, setup
     - +35.7, +21.8 ps
     - +27.3, +11.2 ps

The configuration and sample buses fan out along the spine to all eight tiles, and the scalar checks do not see
their slews. Timing of the block with the tiles' views must therefore keep 36 ps of setup margin at the slow corner
and 28 ps at the fast corner on paths into the tiles, and 9 ps on paths out of them, or time flat with the tile's
netlist and parasitics in each instance. In that run the worst boundary paths had +447.9 ps of setup slack flat.
On hold, the views are pessimistic at the tiles' inputs and at most 1.4 ps optimistic at their outputs, where the
worst flat hold slack was +0.28 ps; no hold derate is derived from one run before the ECO.

The comparison on the finished top is one of the own checks (``make own-tile-edge``). On the top of run rebuild-2
(final netlists of both levels, both levels' sign-off parasitics, every boundary path of all eight instances in
both directions) it gave:

.. list-table::
   :header-rows: 1

   * - Paths (worst, mean)
     - Slow
     - Fast
   * - tile output to top register, hold
     - +1.2, -0.9 ps
     - +1.5, +0.1 ps
   * - tile output to top register, setup
     - +7.8, +2.6 ps
     - +4.1, +0.5 ps
   * - top register to tile input, hold
     - -2.1, -19.0 ps
     - -2.3, -11.8 ps
   * - top register to tile input, setup
     - +37.3, +21.8 ps
     - +28.3, +11.1 ps

On the top of rebuild-3 (own-checks-7) the same check gave into the tiles setup up to +37.1 ps (slow) and +28.3 ps
(fast) optimistic, out of them setup up to +7.8 and +4.1 ps and hold up to +1.2 and +1.5 ps, all inside the margins
below. On the top of rebuild-5 (own-checks-9) it gave into the tiles setup up to +46.3 ps (slow, mean +19.3 ps) and
+37.9 ps (fast) optimistic, at ``u_tile7/cfg_wdata[206]``, which is beyond the margins below, out of them setup up to
+8.4 and +4.5 ps and hold up to +1.3 and +1.3 ps. Flat timing of that top (own-flat-timing, every tile's netlist and
parasitics) met setup with +6.2 ps at the slow corner.

So timing with the tiles' views keeps 38 ps of setup margin at the slow corner and 29 ps at the fast corner on paths
into the tiles, 8 ps on setup out of them, and 2 ps of hold margin on paths out of the tiles, where the views are
up to 1.5 ps optimistic; the tiles' inputs need no hold margin, since the views are pessimistic there. These are the
figures of one finished build; the margins above are rounded up from them and are not derived from a spread of
builds.

For chip integration this means the following:

* The top's models are written from the top's netlist with the tiles' views (``flow/top_model.tcl``). All ports but
  the tile scan ports are registered in the spine, so their arcs hold no tile arc.
* ``scan_in[4]`` to ``scan_in[35]`` and ``scan_out[4]`` to ``scan_out[35]`` reach the tiles through buffers only, and
  their arcs include the tile views' arcs, with the same setup optimism at the tile's scan inputs.
* The delivered top models and views of the earlier build (top-signoff-6) were written from the tile's earlier
  views, which carried the errors above. They are replaced by the next build's.

Estimates and limits of the figures
-----------------------------------

* The SRAMs (``fakeram7_256x32`` and ``fakeram7_64x256``) have one typical timing model, used at all corners with a
  10% derate in the tile's constraints, and no layout. The GDS holds them as empty cells, and DRC and LVS take them as
  black boxes with their LEF pins. Their power is fixed at 2 mW a bank and 5 mW a context macro. Timing through an
  SRAM, power and drop are therefore estimates.
* Timing at all three corners uses the kit's one extraction rule set.
* The earlier build's top was floorplanned and routed with the placed tile's abstract, whose blockages differ from
  the final view's by 0.084 um and leave out the SLVT implant layers. The flow now reads the routed tile's own
  abstract.
* In the earlier build the scripts that write the top's models and views and the flat timing loaded the LVT and
  SLVT cell libraries only, while the Vt stage of top-vt-2 put one register, ``u_ahb/host_addr[6]``, which captures
  ``ahb_haddr[6]``, on an RVT master. Those scripts now read the RVT libraries as well.
* The flat timing check (``scripts/own_flat_timing.tcl``) reads each tile's SPEF with ``-path``, which leaves every
  net across a tile's edge without its wire, so its figures at the tiles' edges (own-checks-5) were timed without
  those wires. ``scripts/own_tile_edge.tcl`` builds those nets whole.
* The tile met setup by 0.5 ps at the slow corner in tile-final-4; the tile of this commit's flow meets it by 6.2 ps
  in the flow's extracted timing (tile-final-6), with its own sign-off run pending.

Sign-off did not judge the following:

* DRC ran on 282 of the top's 1,410 windows (top-signoff-6) and on 36 of the tile's 143 (tile-final-5). The 415,426
  markers at the top and 13,080 in the tile that lie in rules stock blocks break too were not judged.
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and checked
  wells, labels, shorts and opens, and no device was extracted.
* Current density, dynamic drop and fault coverage were not measured.
