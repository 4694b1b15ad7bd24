Hand-off set and its checks
===========================

``make handoff`` now copies each level's set from its signed-off database and views into
``$(BUILD)/handoff/<level>``, checks the views against their sources, and writes and prints ``manifest.sha256``
only when every check of the level has passed (``flow/handoff.mk``, ``scripts/handoff_*``). It builds nothing: a
missing product fails the level and names the file. Both halves always run; ``make handoff`` fails if either fails.

Run handoff-1 used a copy of the tile's products of rebuild-1 (``cp -a`` of ``build/cgra_tile``) in a scratch build
folder named by ``BUILD``. The checkout was at 8da7793, with the hand-off files
of commit 7068a5c. Checks ran with 4 threads.

Dry runs
--------

``make BUILD=SCRATCH -n handoff`` prints the hand-off's own commands only, and
``make ... -q handoff-tile`` exits 1 without running anything (the target is phony). Neither names a stamp or a
stage. The hand-off targets have no prerequisites, so no flow stage can start from them.

The copy's flow stamps were not current for the checkout (the tile's route, ECO and abstract scripts had changed),
so no flow target was made there.

Commands
--------

::

   make BUILD=SCRATCH handoff          # 3 min 25 s
   make BUILD=SCRATCH handoff-top

.. list-table:: Checks on the tile's set
   :header-rows: 1

   * - Check
     - Compares
     - Result
   * - LEF
     - ``cgra_tile.lef``, read with the kit's technology LEF into a database of its own, against ``cgra_tile.odb``:
       SIZE and origin against the die, and every pin's name, direction, use, layers and shapes
     - pass, 405 pins, 108.432 x 129.600 um
   * - Liberty, each corner
     - five arcs (largest and smallest setup, largest hold, largest and smallest clock-to-output), rise and fall,
       against sta on ``cgra_tile.v`` with the corner's SPEF and the functional constraints without
       ``set_driving_cell``, derates set aside as ``write_timing_model`` does; clock-to-output at the port's total
       load under the constraints; 2 ps or 1%
     - fail at every corner: setup and hold within 0.01 ps, clock-to-output 6.9 to 28.5 ps above sta
   * - SDC, both modes
     - ``cgra_tile.func.sdc`` and ``cgra_tile.shift.sdc`` read by sta on ``cgra_tile.v``, with ideal clocks and
       after the tree; any warning or error fails
     - pass, 4 of 4
   * - copies
     - each file against its source with ``cmp``
     - pass, 12 files

The tile's set therefore has no manifest. The clock-to-output arcs carry the constraints' 5 fF output load. The views
are written from a copy of the constraints that still holds ``set_load``, and the table's value at the port's bare
net load equals sta with the 5 fF: 422.59 ps for ``scan_out[1]`` at the slow corner. The top then adds its own load
on top of it, which overstates the tile's outputs by 7 to 28 ps and so understates hold at the top. In scratch
sessions the same tile's models written without ``set_load`` agreed within 1.11 ps at every corner, and the whole
tile hand-off passed on them with its manifest printed (8 of 8 checks in a second scratch
build folder, its manifest verified with ``sha256sum -c``). The views themselves need to
be written again.

A slow view written by a draft of the tile's view script that keeps the derates and adds early clock-to-output arcs,
in a scratch folder, passed with its checks timed with the derates and its early clock-to-output arcs compared with the earliest
arrival (within 0.66 ps). With those views ``HANDOFF_DERATED_CHECKS_cgra_tile`` in ``flow/handoff.mk`` must be set
to 1.

The top's half fails as expected, since its final products do not exist yet::

   handoff: cgra_top: missing SCRATCH/cgra_top/9_final.gds
   handoff: cgra_top: missing SCRATCH/cgra_top/9_final.odb
   handoff: cgra_top: missing SCRATCH/cgra_top/views/cgra_top.v
   handoff: cgra_top: missing SCRATCH/cgra_top/views/cgra_top.lef
   handoff: cgra_top: missing SCRATCH/cgra_top/views/cgra_top_slow.lib
   handoff: cgra_top: missing SCRATCH/cgra_top/views/cgra_top_fast.lib
   handoff: cgra_top: missing SCRATCH/cgra_top/views/cgra_top_typical.lib
   handoff: cgra_top: missing SCRATCH/cgra_top/views/cgra_top_slow.spef
   handoff: cgra_top: missing SCRATCH/cgra_top/views/cgra_top_fast.spef
   handoff: cgra_top FAIL, 9 files missing, nothing copied

Bad inputs
~---------

Each check was run once on a damaged copy.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - LEF with ``agc_data[0]`` renamed ``agc_dat[0]``
     - FAIL: ``pin agc_data[0] of the database is not in the LEF``, ``pin agc_dat[0] of the LEF is not in the
       database``
   * - slow Liberty of the trial with the rise setup of ``cfg_wdata[29]`` moved from -56.18 to -46.18 ps
     - FAIL: that value 10.00 ps from sta, the other 9 values within 0.32 ps
   * - functional SDC with ``start`` typed ``strat`` in both of its ``set_input_delay`` lines
     - FAIL: ``Warning 366 ... port 'strat' not found`` twice
   * - ``openroad`` and ``sta`` not found, a truncated Liberty, a Liberty line without its colon
     - FAIL each, with the reason (exit 127, file ends inside a statement, line 172 cannot be read)

Not checked
~~---------

* The GDS, the SPEF and the netlist are compared with their sources byte for byte only. The netlist and SPEF are
  read by sta in the Liberty check, the database by openroad in the LEF check, and the GDS by no tool.
* The top's half has not run past its file check; its LEF, Liberty and SDC checks are untried on a real top.
* The tile's ``cgra_tile.v`` keeps its fill and taps, 45,943 instances of 22 masters that sta links as black boxes,
  because the finish removes fill by library cell and fill has none.
* Both SDC files source ``/opt/signoff/sdc.tcl`` and cannot be read without it.
* Shift mode has no timing model; its SDC is only read back.

The tile of tile-final-6 (handoff-2)
------------------------------------

``make handoff-tile`` on the tile of tile-final-6, with its views written by the fixed view script of commit de988f4
(no output load, derated checks, an early arc for every output; ``HANDOFF_DERATED_CHECKS_cgra_tile`` is now 1, so
the check times the tile's setup and hold with the derates and compares the early arcs with the earliest arrival).
Every check passed and the manifest was printed::

   handoff: cgra_tile checks: 8 passed, 0 failed
   handoff: cgra_tile manifest, build/handoff/cgra_tile/manifest.sha256

The top's half was not run, since the top of this flow has no finish yet.

handoff-3: both levels of rebuild-2
-----------------------------------

``make handoff`` within ``make signoff`` of run rebuild-2 (tile) and ``make handoff-top`` at commit b753843 (top),
4 threads. The tile's half passed every check and printed its manifest, as handoff-2::

   handoff: cgra_tile checks: 8 passed, 0 failed

The top's half first stopped its Liberty check at every corner on the path tag of ``rst_n``, whose only constraint
is a ``set_max_delay -ignore_clock_latency``: the check read every tag for a launching clock, and that path has
none. Commit b753843 takes such a path as unclocked and leaves it out of the comparison; any other tag that does not
read still stops the check. Run again, the top's LEF and both SDC files in both modes passed, and the Liberty check
failed at each corner on one arc of its six::

   handoff-liberty: cgra_top slow: MISS output_smallest output ahb_hrdata[9]    rise-edge rise at 19.828 fF: liberty    324.07 ps, sta    329.26 ps, difference   -5.19 ps
   handoff-liberty: cgra_top fast: MISS output_smallest output ahb_hrdata[9]    rise-edge fall at 19.828 fF: liberty    205.28 ps, sta    212.78 ps, difference   -7.51 ps
   handoff-liberty: cgra_top typical: MISS output_smallest output ahb_hrdata[9]    rise-edge fall at 19.828 fF: liberty    244.45 ps, sta    251.30 ps, difference   -6.85 ps

The top's model is 5.2 to 7.5 ps optimistic on that clock-to-output arc against the check's 2 ps or 1%; the largest
output arc (``scan_out[0]``, 830 ps) reads 3.0 to 3.7 ps low, inside 1%. Setup and hold arcs agree to 0.01 ps. Why
the model's output arc is short was not examined (the model lumps the port's net, whose resistance sta sees, is one
possible cause). The check is kept as it is; the top's set has no manifest and is not handed over.

The top's clock-to-output arcs: cause and mended view (probe on rebuild-2)
--------------------------------------------------------------------------

The short arc of handoff-3 was traced on rebuild-2's finished top (``9_final.odb``, the views' SDC and slow SPEF, the
slow libraries). ``ahb_hrdata[9]`` is driven by ``u_ahb/_387_`` (INVx2), which stands in the spine's rows at y =
165.1 um, while its pin is on the north edge at y = 298.8 um: the port's net has 14.8 fF of its own, a wire delay of
35 ps, and a slew of 170 ps at the port. OpenSTA's ``write_timing_model`` gives an output's table as the arrival at
the net's own capacitance (the pin's capacitance in the model, 14.83 fF here) moved along the load axis by the
driver cell's lumped delay table. A load on the port sits behind the wire's resistance, which that table does not
have, so the model falls short by that resistance times the added load: with the SDC's 5 fF, 5.2 ps (slow). Probes
in OpenSTA showed the same at every load: 311.29 ps with no load, 329.26 ps at 5 fF and 340.41 ps at 8.21 fF,
against the model's 311.3, 324.1 and 332.3 ps. Two further findings of the probes, written into the script:

* the writer times the outputs unloaded only if no timing has run before it in the session; with an earlier
  ``report_checks`` the same writer gave tables 18 ps higher, because
* once the timer has reduced a net's parasitics, ``set_load`` on its port changes no arrival until the SPEF is
  read again (``sta::delays_invalid`` does not refresh them either).

``scripts/top_model_outputs.tcl`` (commit bef200b), sourced by the model stage after the writer, times each output
that has a clock-to-output group again: for each table point L at or above the pin's capacitance C it puts L - C on
the port, reads the SPEF again, and takes the latest arrival of the group's clock and edge at the port (derates set
aside, as the writer sets them aside) and the port's slew. Points below C, which no load on the port can reach, lie
on the line through the first two timed points (slews no lower than 1 ps). The script stops on a model it cannot
read, a table it does not know and an output without a timed arrival; it stopped on three faults of its own while
it was written (a load unit spelled ``fF``, arrivals read before the timer was brought up to date, and a nested
``dict lappend``), each seen as an error, never as a written table. On rebuild-2's database, with
the models of all three corners written by the mended stage and the hand-off Liberty check run against them (probe,
not the hand-off target)::

   handoff-liberty: cgra_top slow: ok   output_smallest output ahb_hrdata[9]    rise-edge rise at 19.828 fF: liberty    329.03 ps, sta    329.26 ps, difference   -0.23 ps
   handoff-liberty: cgra_top slow: ok   output_largest  output scan_out[0]      rise-edge rise at 20.719 fF: liberty    836.21 ps, sta    836.42 ps, difference   -0.21 ps
   handoff-liberty: cgra_top slow: PASS, 10 values of 5 arcs
   handoff-liberty: cgra_top fast: PASS, 10 values of 5 arcs
   handoff-liberty: cgra_top typical: PASS, 10 values of 5 arcs

At 92.16 fF the mended table of ``ahb_hrdata[9]`` reads 577.2 ps against the writer's 507.3: the writer's model was
optimistic by 70 ps at large loads on that port. The setup and hold arcs are the writer's and agree with sta as
before.

handoff-4: both levels of rebuild-3
-----------------------------------

``make handoff`` within ``make signoff`` of run rebuild-3 (commit bef200b), 4 threads, on the products of that run,
the top's models written by the mended model stage. Both sets passed every check and printed their manifests::

   handoff-lef: cgra_top: PASS, 286 pins alike in name, direction, use, layer and shape, SIZE 468.720 x 299.430 um equal to the die
   handoff-liberty: cgra_top slow: ok   output_smallest output ahb_hrdata[9]    rise-edge fall at 19.836 fF: liberty    317.43 ps, sta    317.81 ps, difference   -0.38 ps
   handoff-liberty: cgra_top slow: PASS, 10 values of 5 arcs
   handoff-liberty: cgra_top fast: PASS, 10 values of 5 arcs
   handoff-liberty: cgra_top typical: PASS, 10 values of 5 arcs
   handoff: cgra_top checks: 8 passed, 0 failed
   handoff: cgra_top manifest, build/handoff/cgra_top/manifest.sha256
   handoff: cgra_tile checks: 8 passed, 0 failed
   handoff: cgra_tile manifest, build/handoff/cgra_tile/manifest.sha256

The top's output arcs read 0.01 to 0.38 ps below sta, its setup and hold arcs agree to 0.01 ps; the tile's arcs as
handoff-2. The weaknesses listed above for the sets (SDC files that source the sign-off installation's
``sdc.tcl``, the tile netlist's fill and taps, no model for shift mode) stand.
