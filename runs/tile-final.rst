Tile finish and views
=====================

``flow/tile_finish.tcl`` (``make tile-final``) fills every row, connects the
supplies, writes ``9_final.odb``, ``9_final.def`` and ``9_final.v`` (fill
left out of the netlist), streams ``9_final.gds`` with KLayout and saves
``tile_final.png``. It then extracts the layout with the platform's
``rcx_patterns.rules`` and reports timing at both corners with the full SDC.
``flow/tile_views.tcl`` (``make tile-views``) writes the abstract LEF, one
Liberty view and one SPEF a corner, each corner in a session of its own, from
a copy of the SDC without ``set_driving_cell``.

Fill
----

The placer fills each gap with cells of its neighbours' implant. With LVT
fill only it stopped at the first gap beside a tap::

   [ERROR DPL-0050] No fillers found for RVTN.

The list now holds the FILLER, FILLERxp5 and DECAP cells of all three
flavors. On the placed tile of a trial run, 52,576 fill cells covered the
rows exactly::

   finish: 12187.7 um2 of rows, 12187.7 um2 of cells

GDS
---

``scripts/tile_back_stream.py`` reads the DEF with the layer map of the
platform's KLayout technology and the technology, cell and fakeram LEFs by
absolute path, since the technology file names them relative to the DEF.
The LEF abstracts of the cells are then replaced by the kit's cell GDS (L,
SL and R). The platform's ``gds`` folder holds no layout of either fakeram
(only the four standard cell libraries), so both SRAMs stay empty cells and
are black boxes at sign-off. Any other cell without a layout stops the
stream. On the trial run's placed DEF::

   stream: 3 cell libraries merged; no layout for fakeram7_256x32, fakeram7_64x256

Trial on a partly routed tile
-----------------------------

Both stages were tried on a scratch copy of the flow's tree database, routed
with the flow's route stage cut to two passes of the detailed router (3,550
markers, kept as its marker database). Fill, the netlist, the GDS, the
picture, extraction, the three views and the shift simulation of the final
netlist all ran. Timing from extraction, with the full SDC, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Typical (view session)
   * - Setup WNS (ps)
     - -6.5 (TNS -20.9)
     - 343.1
     - 263.2
   * - Hold WNS (ps)
     - 31.9
     - 4.4
     - 15.6
   * - Mean insertion delay (ps)
     - 269.3
     - 169.0
     - 191.7
   * - Skew (ps)
     - 64.6
     - 45.1
     - 53.3
   * - Worst clock pin slew (ps)
     - 63.8
     - 31.7
     - 42.7

These rest on wires with open markers and only show that the stages work.

Not checked
-----------

The flow's routed database was not written (see the tile routing record), so
neither stage has run on it, and no sign-off run was made.

First sign-off of the routed tile (tile-final-2)
------------------------------------------------

``signoff run signoff/cgra_tile.toml`` ran whole on the database of run tile-route-5. Every check judged the design
as passing except two, and the rest failed only on pending rows that no longer had anything under them:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ir
     - 0.891% (VDD), 0.830% (VSS), 6.24 mV at ``clkbuf_ram_u_banks_g_bank0.u_memory_u_macro`` (11.04, 56.43 um)
     - 0.4%
   * - drc
     - 38 V1.S.3 markers in 36 of 143 windows
     - none

Of the 73,293 cells on VDD, 33 dropped more than 2.8 mV and the 99th percentile was 1.38 mV. Sixteen of the 33 lie
at the left end of the rows beside bank 0 and twelve beside bank 1. The rows start at 10.746 um and the first M5
strap pair is at 14.58 um, so the SRAM clock buffers at the end of the row draw over 3.5 um of M1 rail alone.

Every V1.S.3 marker lies at an M5 strap, between the three-cut V1 array that joins the M1 rail to the strap stack and
a cell's own V1 cut or a router's V1 cut (9 nm apart in x and 27 nm in y, against 30 nm for cuts without an M2 end
cap). The grid now has M2 rails on the M1 rails, as the platform's own grid does, joined M1 to M2 and M2 to M5. The M2
rail gives the rail vias an end cap, so their corner spacing becomes 27 nm, and it halves the rail resistance. The
pin slots and the M5 and M6 straps are unchanged.

Sign-off of the tile after its ECO (tile-final-4)
-------------------------------------------------

``signoff run signoff/cgra_tile.toml --record`` on the database of run tile-eco-2 (4 threads, 26 minutes) passed
every check::

   figures: bench_samples_per_kcycle=1000 synth_cells=25586 die_area_um2=14053 core_area_um2=13543 cell_area_um2=3453.4 wire_length_um=2.1988e+05 power_mw=19.556 period_ns=1.0172 setup_slack_ns=0.000501 hold_slack_ns=0.009472 timed_endpoints=10860 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drop is 0.326% on VDD and 0.311% on VSS at 19.6 mW, the deck's windows showed no marker of a class that stock
blocks do not break, and the electrical check found no slew over its limit. Setup is met by 0.5 ps at the slow
corner, which leaves no margin for the 4 to 6 ps that flat timing can take from a block's hold or setup. The record
check was not compared, since this run wrote the figures that later runs compare with.

Sign-off of the tile of this flow (tile-final-6)
------------------------------------------------

``make signoff-tile`` (``signoff run signoff/cgra_tile.toml -j 4``) on the tile of tile-route-7 and tile-eco-4, flow
of commit 8b2fa22 with the views of commit de988f4, beside the top's route and a CI run, 39.8 minutes::

   figures: bench_samples_per_kcycle=1000 synth_cells=25586 die_area_um2=14053 core_area_um2=13543 cell_area_um2=3454.2 wire_length_um=2.1984e+05 power_mw=19.556 period_ns=1.0172 setup_slack_ns=0.00617 hold_slack_ns=0.010215 timed_endpoints=10860 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cgra_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The outline goal of the locked limits passed (14,053 um2), and the record check compared the figures with
``runs/signoff.csv`` and passed (15 of 15 items). Setup is met by 6.2 ps at the slow corner (0.5 ps in tile-final-4),
hold by 10.2 ps at the fast corner, the drop is 0.326% at 19.6 mW, the clock slew 28.1 ps, and the deck passed the
ECO's route with the 8 ``check_drc`` markers that its nets carry. ``runs/signoff.csv`` was not rewritten: its
figures remain those of tile-final-4 and top-signoff-6 until the clean run records both levels.
