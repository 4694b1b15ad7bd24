Tile timing views against flat timing
=====================================

Flat timing of both final netlists (own-checks-3) found the paths from the
tiles' outputs to the top's registers 30.5 ps short of hold at the slow corner
and 12.0 ps at the fast corner, where timing with the tile's Liberty views had
them met. The flow has since timed the tiles' arcs at 0.80 of their early
delay. This record finds what the views got wrong and changes
``flow/tile_views.tcl`` so that they no longer do.

Method
------

Run tile-views-1 compared the views in ``build/cgra_tile/views`` with the
routed tile's netlist, and run tile-views-2 compared the views written by the
changed script the same way. The tile's netlist was timed in ``sta`` with
sign-off's SPEF of tile-final-5, which differs from the SPEF that
``tile_views.tcl`` extracts for each corner in its header and escaped slashes
only, so the parasitics are not a cause.

The tile was first timed alone with the views' SDC, and each output's
earliest and latest arrival and each input's setup and hold margin, measured
as ``write_timing_model`` measures them, were set against the arcs of the
view of the same corner. The tile was then placed in a small wrapper with a
register of its own on every port, launching into each input and capturing
each output on the tile's clock, and the wrapper was timed once with the view
and once with the netlist, at the top's derates of 0.95 and 1.05 and with the
tile's clock pin driven without slew.

Cause
-----

Three faults of the views add up on the output paths.

The views' SDC kept ``set_load 5`` on every output. ``tile_views.tcl`` times
the tile with it before ``write_timing_model`` runs, and the model sets the
port loads aside only after the reduced parasitics already hold the 5 fF, so
every clock-to-output arc carried the delay of that load on top of the load
the top then puts on the pin. The ``cell_fall`` table of ``out_data[27]`` at
the slow corner, starting at 0.72 fF::

   build view:                        values("342.03854,347.18369,...
   same run without the set_load:     values("314.61615,319.76129,...

Over all 90 clocked outputs the load added 26.2 ps on average at the slow
corner (46.3 ps on ``agc_data[5]``) and 13.2 ps at the fast corner.

``write_timing_model`` of this OpenSTA gives each output one arc, from its
latest path, and the top times early paths with the same arc. Even without a
derate the earliest path of ``out_data[27]`` arrives 18.3 ps before the
latest, because the kit's pin capacitances are ranges and early paths see the
low end::

   out_data[27]  earliest fall 292.33 ps  latest fall 310.62 ps  (slow, no derate, no output load)

The model also sets the constraints' derates aside. The top derates the
tile's clock-to-output arcs as cell delays, which suits them, but not its
setup and hold checks, so the 5% on the tile's own tree and input paths was
lost::

   cfg_wdata[5] hold_rising rise_constraint   build view 107.27 ps   derated margin 124.08 ps

The clock latency itself is counted right. The arcs start at the clock pin
with the tile's propagated tree in them, and inside the tile no path shares
clock tree with the top, so reconvergence plays no part.

Fix
---

``flow/tile_back.mk`` now writes the views' SDC without ``set_load`` as well
as without ``set_driving_cell``. After ``write_timing_model``,
``flow/tile_views.tcl`` measures every input's setup and hold margin with the
derates on and every output's earliest arrival and slew with them off, and
rewrites the model. Each check takes the derated margin, and each
``rising_edge`` group is followed by a copy moved to the earliest path.
OpenSTA merges two groups with the same pins, type and condition, so the copy
carries ``when : "clk"``, which holds after every rising edge. The rewrite
stops on any group, margin or arrival it cannot place, and its log ends with::

   views: 622 derated checks, 90 early arcs

The new views were written to a scratch folder, with ``TILE_OUT`` pointing
there and ``NUM_THREADS=4``, not to ``build/cgra_tile/views``. The figures
that the script reports for each corner (slack, latency, skew, clock slew)
did not change.

Figures
-------

View minus netlist slack in the wrapper, in ps, the worst over the pins and
the mean. A positive figure means the view is optimistic. The tile alone
agreed with the new views to the picosecond, but they are measured by the
timer that they are set against, so the wrapper is their test.

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow, tile-views-1
     - Slow, tile-views-2
     - Fast, tile-views-1
     - Fast, tile-views-2
   * - output to register, hold
     - +59.9, mean +40.2
     - +1.0, mean +0.1
     - +30.3, mean +22.1
     - +1.9, mean +0.2
   * - output to register, setup
     - -15.4, mean -29.8
     - +0.4, mean +0.1
     - -7.4, mean -14.4
     - +0.2, mean -0.1
   * - register to input, hold
     - +14.0, mean +11.0
     - -4.7, mean -6.0
     - +9.2, mean +7.6
     - -2.1, mean -2.7
   * - register to input, setup
     - +30.5, mean +24.9
     - +13.2, mean +8.3
     - +15.4, mean +13.1
     - +4.6, mean +3.1

What is left on the inputs is the slew at the tile's pins. The checks are
scalars measured at zero input slew, and the wrapper's registers drive the
pins at 21 to 60 ps, 27 ps in the median, at the slow corner. The tile alone
at 20 ps of input slew moves its slow margins by +6.1 ps (setup) and -5.6 ps
(hold), so the view is optimistic for setup and pessimistic for hold on every
input by about that much. The clock pin's slew acts the same way on every
path: with 50 ps at the tile's pin, the slow output paths of the view came out
9 ps early (hold pessimistic) and setup 10 ps optimistic. The top's tree stage
and global route in rebuild-1 give the tiles' clock pins 25 to 27 ps at the
slow corner and 15 ps at the fast corner.

Boundary paths of the top
-------------------------

``scripts/own_tile_edge.tcl`` times every path from a top register into a
tile input and from a tile output into a top register, for all eight tiles
at both corners, once with the tile as its view and once with both netlists,
and prints the view minus flat slack per corner, direction and check. A path
that only one side has, a missing input, an ``sta`` run that stops or an
unreadable table fails it with a line starting ``own-tile-edge: MISS``.

Flat timing has to build the boundary nets itself. OpenSTA keeps one
parasitic network a net, under its top-level name, and times a net whose
network lacks one of its pins with pin capacitance only. A tile's SPEF read
with ``-path`` gives each port net without the top's pins, so every net
across the boundary loses its wire, the tiles' clock pins included. In the
wrapper this moved the earliest arrival at the register capturing
``out_data[27]`` from 280.7 to 272.4 ps at the slow corner. The check writes
each boundary net as one network of the top's part and each tile's part, and
fails unless the annotation report shows every boundary net complete.
``scripts/own_flat_timing.tcl`` still reads the SPEF files as before and
counts only drivers without any network, so it times these nets without wire.

The routed top has no final netlist or SPEF here, so the check ran on the
top's synthesized netlist with no top parasitics on either side, the tile's
final netlist with sign-off's SPEF, and the clocks driven into the top
without a cell (``OWN_CLOCKS=ideal``), in the functional mode, in about half
an hour with four threads. With the build's views (tile-views-1):

.. code-block:: text

   own-tile-edge: func slow in setup  2456 pins, view minus flat slack: worst +28.7 ps (u_tile7/cfg_wdata[219]), mean +24.8 ps, least +20.2 ps (u_tile0/stop)
   own-tile-edge: func slow in hold   2456 pins, view minus flat slack: worst +16.8 ps (u_tile7/smp_data[26]), mean +12.6 ps, least +9.9 ps (u_tile0/cfg_wdata[73])
   own-tile-edge: func slow out setup  688 pins, view minus flat slack: worst -27.6 ps (u_tile3/busy), mean -30.4 ps, least -48.8 ps (u_tile0/agc_data[5])
   own-tile-edge: func slow out hold   688 pins, view minus flat slack: worst +59.9 ps (u_tile7/agc_data[5]), mean +40.9 ps, least +35.1 ps (u_tile0/busy)
   own-tile-edge: func fast in setup  2456 pins, view minus flat slack: worst +15.0 ps (u_tile7/cfg_wdata[219]), mean +13.4 ps, least +11.8 ps (u_tile0/stop)
   own-tile-edge: func fast in hold   2456 pins, view minus flat slack: worst +10.2 ps (u_tile7/smp_data[26]), mean +7.9 ps, least +6.6 ps (u_tile0/cfg_wdata[73])
   own-tile-edge: func fast out setup  688 pins, view minus flat slack: worst -12.9 ps (u_tile3/busy), mean -14.7 ps, least -22.0 ps (u_tile0/agc_data[5])
   own-tile-edge: func fast out hold   688 pins, view minus flat slack: worst +30.3 ps (u_tile7/agc_data[5]), mean +22.4 ps, least +19.0 ps (u_tile0/busy)

With the new views (tile-views-2):

.. code-block:: text

   own-tile-edge: func slow in setup  2456 pins, view minus flat slack: worst +12.0 ps (u_tile7/cfg_wdata[219]), mean +8.6 ps, least +3.2 ps (u_tile0/smp_data[26])
   own-tile-edge: func slow in hold   2456 pins, view minus flat slack: worst -1.8 ps (u_tile7/smp_data[26]), mean -4.4 ps, least -7.2 ps (u_tile0/cfg_wdata[219])
   own-tile-edge: func slow out setup  688 pins, view minus flat slack: worst +0.4 ps (u_tile3/busy), mean +0.1 ps, least -0.2 ps (u_tile0/agc_data[5])
   own-tile-edge: func slow out hold   688 pins, view minus flat slack: worst +1.0 ps (u_tile7/out_data[1]), mean +0.2 ps, least -0.4 ps (u_tile0/busy)
   own-tile-edge: func fast in setup  2456 pins, view minus flat slack: worst +4.6 ps (u_tile7/cfg_wdata[219]), mean +3.4 ps, least +1.8 ps (u_tile0/smp_data[26])
   own-tile-edge: func fast in hold   2456 pins, view minus flat slack: worst -1.1 ps (u_tile7/smp_data[26]), mean -2.4 ps, least -3.8 ps (u_tile0/cfg_wdata[219])
   own-tile-edge: func fast out setup  688 pins, view minus flat slack: worst +0.5 ps (u_tile3/busy), mean -0.1 ps, least -1.0 ps (u_tile0/out_data[1])
   own-tile-edge: func fast out hold   688 pins, view minus flat slack: worst +1.9 ps (u_tile7/out_data[1]), mean +0.2 ps, least -1.6 ps (u_tile0/out_data[4])

While this record was written the tile was rebuilt in the build folder, and
the flow wrote its views with the changed script, since the views' stamp
covers ``tile_views.tcl``. They equal, byte for byte, the views written here
from the same database. Run tile-views-3 repeated the check on that tile with
its own ``9_final.spef`` and those views, and every figure above came out
within 0.1 ps. A run of the check started on the earlier tile read the new
netlist in its last ``sta`` run and stopped on the old SPEF, as it should, with
48 lines such as::

   own-tile-edge: MISS fast flat: boundary net smp_data[243] is partially unannotated at u_dist/_0966_/Y

All runs found no path on either side for 160 pin checks a corner (the
clock and scan enable pins, and outputs that feed only another tile or a top
port), and the view's ``VDD`` and ``VSS`` pins have no port in the netlist.
Pointed at the tile's abstract folder, which holds a slow view only, the check
stopped before timing and exited with 1::

   own-tile-edge: MISS func: fast tile view build/cgra_tile/abstract/cgra_tile_fast.lib does not exist

Boundary paths with the top's wires
-----------------------------------

Run tile-views-4 ran the same check on the routed top of top-route-10, before
its ECO: the top's netlist written from its routed database, the SPEF that
the flow extracted from it (the kit's one rule set, read for both corners),
the tile's final netlist with sign-off's SPEF of tile-final-7, the tile's
views of this flow, and the top's clock tree propagated, in the functional
mode, 42 minutes on three threads::

   own-tile-edge: func slow in setup  2456 pins, view minus flat slack: worst +35.7 ps (u_tile4/cfg_wdata[48]), mean +21.8 ps, least +4.6 ps (u_tile6/smp_data[23])
   own-tile-edge: func slow in hold   2456 pins, view minus flat slack: worst -2.1 ps (u_tile6/smp_data[23]), mean -19.0 ps, least -38.9 ps (u_tile4/cfg_wdata[48])
   own-tile-edge: func slow out setup  688 pins, view minus flat slack: worst +8.6 ps (u_tile2/out_data[18]), mean +2.7 ps, least +1.5 ps (u_tile3/agc_data[5])
   own-tile-edge: func slow out hold   688 pins, view minus flat slack: worst +1.1 ps (u_tile3/cfg_rdata[6]), mean -0.9 ps, least -4.4 ps (u_tile0/out_data[9])
   own-tile-edge: func fast in setup  2456 pins, view minus flat slack: worst +27.3 ps (u_tile4/cfg_wdata[48]), mean +11.2 ps, least +3.2 ps (u_tile6/smp_data[23])
   own-tile-edge: func fast in hold   2456 pins, view minus flat slack: worst -2.3 ps (u_tile6/smp_data[23]), mean -11.8 ps, least -24.7 ps (u_tile0/cfg_wdata[177])
   own-tile-edge: func fast out setup  688 pins, view minus flat slack: worst +5.4 ps (u_tile2/out_data[18]), mean +0.6 ps, least -0.4 ps (u_tile7/agc_data[14])
   own-tile-edge: func fast out hold   688 pins, view minus flat slack: worst +1.4 ps (u_tile2/out_data[27]), mean +0.1 ps, least -3.2 ps (u_tile0/out_data[1])

Every boundary net was annotated whole on the flat side. At the tile's
outputs the views stay within 8.6 ps of flat timing. At the inputs the top's
wires move the figures a long way from the unrouted check: the views read
setup up to 35.7 ps optimistic and hold up to 38.9 ps pessimistic, on the
same pin, ``u_tile4/cfg_wdata[48]``. One shift of the data arrival at the
tile's register by about 37 ps moves both checks that way. The views' input
checks are scalars measured at zero input slew, and the routed top drives
the configuration and sample buses, which fan out along the spine to all
eight tiles, with slews that the scalar cannot see. The script that writes
the views was not changed here: a change to the tile's views reruns every
stage of the top.

The absolute slacks of the same runs show what the difference costs. The
worst boundary paths on the flat side are +447.9 ps setup into a tile
(``u_tile0/cfg_wdata[34]``, slow) and +0.28 ps hold out of a tile
(``u_tile5/cfg_rdata[2]``, slow), against +481.9 ps and +0.44 ps with the
views, so the setup optimism lies on paths with more than 400 ps of slack,
and on the hold paths out of the tiles the views and flat timing differ by
0.2 ps. ``make own-checks`` now runs the check (``own-tile-edge``) on the
final netlists with both levels' sign-off parasitics.

Not checked
-----------

The top has no final netlist or sign-off SPEF on this flow yet, so the
check with the top's wires ran on the routed top before its ECO
(tile-views-4), and nothing here measures the 30.5 ps again. By the reading shown above, flat timing found it
with no wire on the boundary nets, which was not tried with its own files. The shift mode, the typical view and the views' LEF were not
compared. The top has since been built on the new views without the 0.80 and 0.82
early derates (top-route-10: hold -3.1 ps extracted before the ECO's hold
buffers), but its sign-off has not run, so nothing here shows that hold
repair signed off. The
hand-off check of the tile expects underated checks until
``HANDOFF_DERATED_CHECKS_cgra_tile`` is 1 in ``flow/handoff.mk``, and it was
not run. Paths from one tile straight into another are in neither direction
of the check. The views keep scalar checks and clock arcs without a slew
index, so the slews above stay with them.
