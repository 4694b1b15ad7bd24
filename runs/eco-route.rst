ECO routing of changed nets
===========================

Both ECO stages destroy the wires of the nets whose pins changed, update the
global route incrementally and then call the detailed router on the routed
database. The router still builds a worker for every window of the die, and in
its incremental passes each worker loads every existing wire around it. On the
routed tile a first incremental pass for 23 changed nets was at 10% after
2:56 min, where the tile's first full pass was at 10% after 0:50. On the top
the same step took 29 to 80 minutes for 87 nets.

Method
------

``scripts/eco_route.tcl`` gives ``route_changed_nets NETS REPORT``. It holds
every other signal net while the router runs: the net's wire is detached from
the net, the net is made special, and the wire's rectangles (with their end
extensions, RECT patches included) and vias are laid as special wiring. The
router then has only the changed nets, with their guides. Afterwards the
special wiring is removed and each detached wire is attached again, so the
wiring of an untouched net is the same object with the same data. Routing
runs in the steps of ``route_in_steps`` (one step that routes the open nets,
then repair steps at markers only), because the router's own schedule rips up
every window three times.

Three faults of the router had to be worked around, each seen on this tile:

* it reads the guides of special nets and stops (``DRT-0218 Guide is not
  connected to design``), so the held nets' guides are set aside and made
  again in their order;
* it extends a special path of shape NONE by half its width at each end, so
  the rectangles are laid as COREWIRE, and a rectangle odd in both directions
  (``DRT-0102``) as two overlapping ones;
* after recomputing the access of cells with special pins it writes stale
  access points back and crashes (signal 11 in
  ``dbITerm::setAccessPoint``). The held pins' preferred access points are
  cleared before the route, and ``pin_access`` rebuilds them after it.

The proc fails on an unknown or special net, a net without guides, a router
error, a changed net without a wire or in more than one piece (wire, via and
pin shapes joined where they touch), and a marker left by the router. It also
runs the router's ``check_drc`` over the changed nets' area and lists the
markers that have a changed net or one of its cells among their sources. Those
are listed, not counted as a failure: ``check_drc`` is stricter than the router
on end-of-line rules, and it found 480 markers in the tile's route stage
database, on which the router had ended with none and which sign-off's DRC
passed (tile-final-5). In the tile's ECO of tile-eco-4 it listed 8 markers more
than in the route stage's database, end-of-line keep-out and spacing on M2 at
two nets of ``u_context``, left for sign-off's DRC to judge.

Trial on the routed tile (eco-route-1)
--------------------------------------

A copy of the routed tile database (tile-route-6 with its ECO, 0 markers) was
read as the ECO stage reads it, with 4 threads. 24 signal nets of 2 to 6 pins
were picked at random (seed 7) and their wires destroyed, and inside
``global_route -start_incremental`` / ``-end_incremental`` the inverter
``u_port0/_0568_`` was taken from ``INVx1_ASAP7_75t_L`` to ``INVx2_ASAP7_75t_L``,
which changed its two nets (``request_wdata[31]``, ``net3931``). Legalization
moved no cell. The 26 nets were then routed with::

   source scripts/eco_route.tcl
   route_changed_nets $nets $out_dir/reports/8_eco_drc.rpt

::

   eco_route: 27927 nets held as special wiring, 26 to route (25.2 s)
   droute: step 0 (7 0 3 8 0 8 0.95 3 true), 17 markers, 2.2 min
   droute: step 1 (7 0 8 8 32 16 0.95 0 false), 0 markers, 2.4 min
   droute: 0 markers after 2 steps, 2.4 min
   eco_route: the router's check found 428 markers on untouched wiring only, which this route did not change
   eco_route: 26 nets routed in 642.8 s (25.2 s holding, 141.5 s routing), 0 markers, 0 unrouted, 0 open, 0 markers on them in the check

Step 0 includes the router's reading of the design, its pin access and track
assignment (0.6 min). The pass itself took 1.8 min, because the router still
builds a worker in every window on its first pass, with nothing to route in
most of them. The repair step worked at the markers only and took 6 s.

The DEF of the result was compared item by item with a DEF of the database
before the ECO, and the guides of every net were listed before and after:

.. list-table:: Routed tile, 26 changed nets, 4 threads on a shared machine (eco-route-1)
   :header-rows: 1

   * - Figure
     - Detailed route as the stages call it now
     - ``route_changed_nets``
   * - first pass of the router
     - not run here (see below)
     - 1.8 min
   * - whole route, markers
     - not run here
     - 2.4 min, 0 markers
   * - holding, pin access, check
     - none
     - 0.4, 4.6 and 3.3 min
   * - whole proc
     - not run here
     - 10.7 min
   * - changed nets routed, open
     - not run here
     - 26 of 26, none open
   * - NETS items that differ from before
     - not run here
     - 18, all among the 26 changed nets
   * - COMPONENTS items that differ
     - not run here
     - 1, the resized inverter
   * - SPECIALNETS, PINS, guides of untouched nets
     - not run here
     - identical

On bad input the proc stops before it changes the database (same input, run
eco-route-1b)::

   test: unknown net, failed 1: eco_route: net no_such_net is not in the design
   test: net without guides, failed 1: eco_route: net net3931 has no global route guides
   test: 2 special nets after the failures

The router's check over the changed nets' area reported 428 markers, none with
a changed net or the resized cell among its sources. The same check over the
whole database before the ECO reported 480, and every one of the 428 is among
them with the same type and box: they lie between untouched nets that the
route stage's router left and accepted (296 ``Lef58EolKeepOut``, 67 metal
spacing, 28 corner spacing, 27 end of line, 10 minimum width). Why the route
stage's router passed them and its checker does not was not looked into.

Not checked
-----------

* The detailed route as the stages call it now was not run on the same input,
  for lack of time. The figures of the opening paragraph come from earlier
  trials on other inputs, so the two columns cannot be set side by side.
* Pin access after the route and the check take most of the proc's time
  (7.9 of 10.7 minutes), against 2.4 minutes of routing. Neither was
  narrowed to the changed area.
* The held pins get their preferred access points from the new
  ``pin_access`` run, not the old ones, so the database differs from before in
  its access points. A second ECO on the result was not run.
* Neither ECO stage calls the proc yet, and the top was not tried: there is no
  routed top database on this machine.
* A wire with a branch junction (an ordered wire) stops the proc. The router
  writes none, and none was met.
