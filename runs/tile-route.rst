Tile routing
============

``flow/tile_route.tcl`` (``make tile-route``) routes signals and clocks on M2
to M6. M1 carries only the rails. The global route reserves 45% of M2, 35% of
M3 and 20% of M4 to M6, because the crossbar and the pin access of the
standard cells load the two lower layers most. The routed estimate confirmed
that order, with M3 the busiest layer.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              265721         96177           36.19%             0 /  0 /  0
   M3              347426        143150           41.20%             0 /  0 /  0
   M4              323847         82696           25.54%             0 /  0 /  0
   M5              336778         99454           29.53%             0 /  0 /  0
   M6              298720         36283           12.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 327062 um

Repair at global route
----------------------

The tree was built against clock wires estimated on M5. The routed estimate
put the clock latencies up by 20 to 40 ps, and the slack fell to::

   worst slack max -50.17
   worst slack min -32.29

Most hold misses were on the inputs of the context SRAM, whose clock buffer is
fed over 28 um of wire. One round of repair (setup, then hold with 10 ps of
margin and LVT only, then legalization and an incremental global route) left
-11.7 ps of setup and -11.0 ps of hold, because the 947 hold buffers and the
legalization moved other paths. The stage now repeats the round while either
check fails, and the second round closed both with 35 more hold buffers.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - after the tree (placement estimate)
     - 14.7
     - 12.8
   * - global route, before repair
     - -50.2
     - -32.3
   * - repair round 1
     - -11.7
     - -11.0
   * - repair round 2
     - 5.6
     - 10.1

The first attempt of this stage stopped before detailed routing, because
``detailed_route`` no longer takes its layer options::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone.

Detailed route
--------------

The second attempt routed for 1 h 36 min on 8 threads. The markers fell from
14,234 after the first pass to 4 after the seventh, and the last 2 stayed
through all 64 passes::

   violation type: Metal Spacing
           srcs: inst:u_banks/g_bank\[2\].u_memory/u_macro net:u_banks/bank_rdata\[96\]
           bbox = (102.8800, 57.1200) - (102.9040, 57.1680) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_banks/g_bank\[0\].u_memory/u_macro net:u_banks/bank_rdata\[32\]
           bbox = (9.4160, 57.1200) - (9.4400, 57.1680) on Layer M4

   Total wire length = 270101 um.
   Total number of vias = 394261.

Both markers sit where the upper bank of each side abuts the lower one. The
lowest pin of a fakeram7_256x32 (``rd_out[0]``, M4) lies 0.048 um above the
macro's edge, and the lower bank's M4 obstruction reaches that edge, so no
access to the pin keeps the M4 spacing. The router cannot clear them, and the
floorplan must leave a gap of at least one M4 pitch (a multiple of 0.048 um)
between stacked banks.

The stage then stopped on its own wire-length sum, which read a 64-bit
length that the Tcl binding returns as a pointer::

   Error: tile_route.tcl, 78 expected integer but got "_207a49fff1550000_p_uint64_t"

The routed database was not written. The stage now takes the wire length
from the router's report (DRT-0198) and keeps a database with markers as
``8_route_markers.odb`` before it fails, since make removes the target of a
failed stage.

Not checked
-----------

Timing after detailed routing, extraction and the finish and view stages
were not reached on the flow's database.

Banks stacked apart
-------------------

The markers of run tile-route-2 lay where the upper bank of each side stood directly on the lower one. The bottom pin
of a fakeram7_256x32 lies 0.048 um above its edge, within spacing of the lower bank's M4 obstruction. The floorplan
then left one halo (1.08 um) between the banks. On that placement (tile-place-5, tile-cts-5) the global route had no
overflow and left +5.9 ps of setup and +11.0 ps of hold after repair (run tile-route-3), but detailed routing stopped
in its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net u_banks/bank_rdata\[33\] in worker of routeBox ( 7980 55860 ) ( 11970 59850 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_ram_u_banks_g_bank1.u_memory_u_macro in worker of routeBox ( 7980 95760 ) ( 11970 99750 ).

Every failing net meets the upper left bank. Its pins sit on a 0.048 um grid from its edge, and 1.08 um is 22.5 M4
tracks, so they fell between tracks. The gap is now 2.16 um, a whole number of tracks and rows. On that placement
(tile-place-6, tile-cts-6) the global route again has no overflow, and repair leaves +5.1 ps of setup at the slow
corner and +11.0 ps of hold at the fast one (run tile-route-4). Detailed routing found an access to every pin and was
still in its first pass, at 80% with 6,738 violations, when the figures of this record were taken. It has not been
run to the end.

First complete route (tile-route-5)
-----------------------------------

On the 2.16 um gap the whole route stage ran to the end (8 threads). Global routing and its two repair rounds gave the
same figures as run tile-route-4, and detailed routing needed 24.5 minutes of wall time for all its passes::

   [INFO DRT-0199]   Number of violations = 10989.
   ...
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 markers left by the router

The wire length is 219,896 um. The ECO stage extracted the routed database and found setup at +9.9 ps (slow) and hold
at +10.8 ps (fast), so it changed nothing. Finish, the three views and the scan shift simulation followed (run
tile-final-2).

ECO on the routed tile (tile-eco-1, tile-eco-2)
-----------------------------------------------

The tile was placed and routed again with M2 rails in its grid (tile-route-6). Placement and the clock tree gave the
figures of tile-place-6 and tile-cts-6, one round of repair at global route left +1.8 ps of setup and +10.4 ps of
hold, and detailed routing ended with no marker after 27.5 minutes.

The first sign-off with M2 rails (tile-final-3) left nine pins of net ``shift_result[19]`` at 327.2 ps against the
320 ps limit at the slow corner, all driven by one ``INVx1`` in ``u_shift1``. ``repair_design`` on the extracted
database found the violation and changed nothing, so the ECO stage now takes such a driver one drive strength up
(``INVx2``). Routing the two touched nets again (tile-eco-1) reran every region of the tile and stopped in its third
pass on a net that had not been touched::

   [INFO DRT-0199]   Number of violations = 116.
   [ERROR DRT-1231] Pin u_landing/sample_i\[1\]$_SDFF_PP0_/D does not have access point

The stage now removes every signal wire after the repair and routes the whole tile again on the updated guides
(tile-eco-2). That took 29.1 minutes on 8 threads, beside the top's route, and ended with no marker::

   [INFO DRT-0199]   Number of violations = 11416.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 markers left

.. list-table:: Routed tile before and after the ECO (slow setup, fast hold, extracted in the flow)
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Slew misses
     - Wire length (um)
   * - tile-route-6, M2 rails
     - +0.4
     - +9.5
     - 9
     - 220,398
   * - tile-eco-2
     - +0.5
     - +9.5
     - none in sign-off
     - 219,805

Route-stage slew margin and an ECO that routes only its nets (tile-route-7, tile-eco-3)
---------------------------------------------------------------------------------------

Flow of commit 54d325e, 8 threads, the tile rebuilt from its floorplan on (the floorplan script's comment had
changed); the stages up to the clock tree gave databases equal to rebuild-1's byte for byte. The route stage ran
beside the top's detailed route trial and took 88 minutes, about three times its time alone.

The route stage now repairs slew and capacitance 10% inside their limits at global route. One round left +0.8 ps
of setup and +10.7 ps of hold on the global route's estimate, and the detailed route ended with no marker
(11,237 markers after the first pass, then 2,924, 2,294, 156, 9, 1, 1 and 0) and 219,823 um of wire. Extraction
still found two nets over the slew limit (8 pins) and setup at -0.7 ps::

   eco: routed tile, setup -0.7 ps, hold 10.2 ps, 0 markers
   eco: 8 slew and 0 capacitance violations

The margin did not keep those nets inside the limit, so the ECO had work left. It inserted three buffers in the
two nets and swapped one cell to its SLVT twin for setup (-0.749 to +6.223 ps on its own estimate). Legalization
moved neighbours by up to 0.5 um, and 23 nets changed.

The ECO no longer strips every wire. It removes the wires of the changed nets and routes in single steps
(``scripts/top_back_droute.tcl``): one step for the open nets, then repair rows at the markers. A first try with a
plain ``detailed_route`` ran the router's first three passes in its incremental mode, each over every window with
every wire loaded; the first of them took 20 minutes for the 23 nets and left 241 markers, and the run was stopped
in the second. The stepped route gave::

   droute: step 0 (7 0 3 8 0 8 0.95 3 true), 241 markers, 14.2 min
   droute: step 1 (7 0 8 8 32 16 0.95 0 false), 48 markers, 27.1 min
   droute: step 2 (7 -1 8 8 32 16 0.95 0 false), 2 markers, 31.4 min
   droute: step 3 (7 -2 8 8 32 16 0.95 0 false), 2 markers, 31.7 min
   droute: step 4 (7 -3 8 8 32 16 0.95 0 false), 0 markers, 32.5 min

so the ECO stage took 34.6 minutes, against 29.1 for tile-eco-2's full reroute. Routing only the changed nets
saves nothing with this router: its step for the open nets visits the whole tile, and its repair rows then work
through the markers that those nets made with the wires kept. The finish gave setup +5.8 ps at the slow corner and
hold +10.1 ps at the fast corner, extracted in the flow, on 27,340 cells.

.. list-table:: Tile route and ECO, tile-route-6 and tile-eco-2 against tile-route-7 and tile-eco-3
   :header-rows: 1

   * - Figure
     - tile-route-6, tile-eco-2
     - tile-route-7, tile-eco-3
   * - slew misses after routing (extracted)
     - 9 pins, one net
     - 8 pins, two nets
   * - setup after routing, slow (extracted)
     - +0.4 ps
     - -0.7 ps
   * - ECO changes
     - one inverter resized
     - three buffers, one SLVT swap, 23 nets
   * - ECO route
     - every net, 29.1 min
     - the 23 nets in single steps, 32.5 min
   * - setup and hold after the finish
     - +0.5, +9.5 ps
     - +5.8, +10.1 ps

The ECO stage was then changed to route only its nets with every other wire held as special wiring
(``scripts/eco_route.tcl``, ``runs/eco-route.rst``) and run again on the same route stage database (tile-eco-4). It
made the same repairs and changed the same 23 nets, and routed them with no marker::

   eco_route: 27933 nets held as special wiring, 23 to route (19.9 s)
   eco_route: 23 nets routed in 470.3 s (19.9 s holding, 213.3 s routing), 0 markers, 0 unrouted, 0 open, 8 markers on them in the check

The stage took 9.8 minutes, against 34.6 for tile-eco-3 and 29.1 for tile-eco-2. The router's ``check_drc`` listed
8 end-of-line and spacing markers on M2 at two ``u_context`` nets that the route stage's database did not have; the
router itself and sign-off's DRC judge them. The finish (tile-final-6 in the flow) gave setup +6.2 ps at the slow
corner and hold +10.2 ps at the fast corner, extracted, on 27,340 cells.
