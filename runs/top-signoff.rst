Top sign-off runs
=================

top-signoff-1
-------------

The whole ``signoff run signoff/cgra_top.toml`` before the top was routed (flow of commit 4e6ba86): SIGNOFF OPEN.
Lock, design, size, bench, coverage, mutants and goals passed; every check that needs the routed top stood open in
``signoff/pending``.

top-signoff-2 (trial on the route stage's database)
---------------------------------------------------

``signoff run signoff/cgra_top.toml --only gatesim,logic,layout,decks,timing -j 6`` in a separate checkout of commit
b07462c, on a finish (fill and GDS) made outside make from the route stage's database of top-route-7, before the ECO.
It was stopped in drc after 50 of the 282 windows, and judged against the pending list of that commit, so its
verdict is not a sign-off figure. What it showed, and what was done:

* gatesim, equiv, rtl, size, placement, grid, routing, parasitics, corners, clocks, sdc, constrained, exceptions,
  power and ir passed (every failure printed was a pending row with nothing under it).
* structure: 25 unread inputs (``ahb_haddr[31:16]``, ``ahb_hprot``, ``ahb_hburst``, ``ahb_hmastlock``,
  ``ahb_htrans[0]``), which the interface document marks as ignored. Listed under ``[[allow]]``.
* crossings: 122 crossings with no entry. The handshake's request, acknowledge and busy, both reset synchronizers,
  the fabric side's copy of the core reset and the held request and response buses are listed with their schemes.
* macros: the tile's LEF in the configuration (the final view) differed from the abstract that the top was built
  with in its blockages (0.084 um taller, SLVT implant layers). The configuration now names the abstract.
* electrical: 287 pins over the 320 ps slew limit at SS (92 at FF, 69 at TT), and nine ports meeting logic with no
  buffer: ``ahb_hready``, ``ahb_hsel``, ``ahb_hsize[0]``, ``ahb_hsize[2]``, ``ahb_htrans[1]``, ``rst_n``,
  ``scan_in[19]``, ``scan_out[18]`` and ``scan_out[19]``. The ECO repairs slew and buffers those ports.
* slack: hold -9.3 ps at FF (144 endpoints), the same as the ECO's own figure on the extracted database.
* lvs: 1,768 n-wells without a tap, all inside the tiles. The well check takes as taps only cells of masters that
  the top places, and the tiles are tapped with ``TAPCELL_ASAP7_75t_R`` while the top used the L flavor. The finish
  stage now swaps the top's taps for the R flavor; lvs and placement, run again on that finish
  (``--only lvs,placement``), passed.
* drc, on 50 windows: besides the rules that stock blocks break too, ``M9.W.5`` (the 16 um bump pads on M9, whose
  maximum width is 2 um; one marker), ``M4.W.5`` (42), ``M2.A.1`` (9), ``V1.M2.EN.2`` (8), ``M1.A.1`` (2) and
  ``M2.W.1`` (1). The M4 markers are pairs of edges 40 nm apart at x positions about 10 um apart, over cells of the
  spine; their cause was not traced in this run.

A second and a third trial on finishes of the same database, with the configuration of commit 1c2cdf5:
``--only lvs,structure,crossings,macros`` passed structure, crossings and macros (lvs still found the wells), and
``--only lvs,placement`` on the finish with the R taps passed both.

top-signoff-3
-------------

``signoff run signoff/cgra_top.toml -j 7 --record`` in this checkout, on the route stage's database of top-route-7
finished by the finish stage of commit 1c2cdf5 (fill, R taps, GDS) outside make, because the ECO (top-eco-2) did
not finish. Verdict: SIGNOFF FAIL (rtl failed, with no pending row at the time of the run; slack, electrical and
drc open), 25 passed, 2,549 s for drc, about 43 minutes in all beside the own checks.

* passed: lock, design, bench (16 items), coverage, mutants, gatesim (24 items), size, equiv, structure,
  crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, clocks, sdc, constrained,
  exceptions, levels, goals; rebuilt, frozen, antenna and faults N/A (no listed view, nothing frozen, no antenna
  rules in the kit, no fault listed); record wrote 14 figures to ``runs/signoff.csv``.
* open: slack (hold only), electrical (slew and port buffers), as in ``signoff/pending``.
* worst slacks (func; shift the same): setup +11.7 ps SS (egress FIFO 0's read pointer), +181.3 ps FF, +140.0 ps
  TT; hold +0.1 ps SS, -4.7 ps TT and -9.3 ps FF (the loader's context slices to its ``cfg_wdata`` registers).
* ir: 0.71% worst drop on VDD and on VSS at the top, at the 270 bump points, with each tile at the 19.56 mW of
  its own run.
* drc: M9.W.5, 51 markers at the 16 um bump pads (maximum width of M9 2 um), in the 282 of 1,410 windows that the
  deck ran on; 415,036 markers in 18 rules that stock blocks break too (most of them V7.M8.AUX.2 in the grid's
  via arrays). The M4.W.5, M2.A.1, V1.M2.EN.2, M1.A.1 and M2.W.1 markers of the trial's window files lay in the
  margins around the windows, which the deck does not judge.
* rtl: 69 of 10,683 registers differ or have no match, all in the AHB-Lite slave. Synthesis recoded its state
  register (state[2:0] in the RTL; state[0], state[2], state[3] and state[4] in the netlist), and the check pairs
  the bits by name: state[2], ``ahb_hreadyout``, ``ahb_hresp``, ``host_req`` and the 32 bits of ``host_wdata``
  differ, state[0] and the 32 bits of ``ahb_hrdata`` have no match; four ``tile_cfg_target[1]`` registers rest on
  random runs. equiv and gatesim passed on the same netlist.
