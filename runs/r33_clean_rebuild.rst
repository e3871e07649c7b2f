r33: both levels rebuilt by make from an empty build folder
===========================================================

The machine that held r29 and r30 was replaced, and with it every database. r33 is the rebuild from
committed files: ``make views-pipe skew-pipe`` at ``cf1df77`` in an empty build folder, then ``make
final-top skew-top`` around that pipe's views, at the committed thread counts (8 for placement and
routing, 4 for the other back-end stages). It is the first pipe that ``make`` has taken from RTL to GDS
in one go, and the first top built around the pipe that it holds after that pipe's ECO stage.

Pipe
----

The pipe ran from synthesis to its finish in 74 minutes (11:07 to 12:21 UTC). The finish's routed
picture then stopped the rule: ``flow/route_picture.py`` made the DEF's path absolute after changing
into its folder, so a relative build path was read twice::

    ERROR: RuntimeError: Unable to open file: /var/cache/vyatka-ccs/build/ccs_pipe//build/ccs_pipe/6_final.def

The path is now made absolute first, and the finish, views and skew were run again by ``make`` (the
finish's database is the same: its figures below repeat to the tenth of a picosecond).

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - placed
     - +40.5 / 0.0
     - -14.6 (before hold repair)
     - 44,099 cells, SLVT 8.4%; spares 3.60% of 6,446.9 um2
   * - tree, after repair
     - +2.9 / 0.0
     - +7.8
     - trees under 129 small gates taken out, 2 kept
   * - global route, after repair
     - -27.5 / -105.6
     - +5.1
     - no overflow
   * - detailed route
     - -82.8 / -246.6 (extracted)
     - 0.0
     - 0 violations, 15 min at 8 threads
   * - ECO round 1 (285 cells), full route
     - -1.2 / -1.2
     - -22.8
     - 0 violations
   * - ECO round 2 (79 cells), full route
     - +6.7 / 0.0
     - +9.5
     - 0 violations
   * - finish (extracted)
     - +6.7 / 0.0
     - +9.5
     - 0 unplaced cells, 0 open supply pins

Routed clock skew (``flow/skew.tcl``): 86.1 ps at SS (288.4 to 374.4 ps insertion, mean 310.7 ps) and
65.8 ps at FF. r29's was 74.2 ps at SS.

r33 is not r29: its first ECO round sized or added 285 cells against r29's 337, so the route before
the ECO already differed. r29 was r25's route, made at an earlier commit, taken through the ECO stage
of ``6cb0ea4``; r33 is the flow of ``cf1df77`` throughout, and it replaces r29 as the pipe of record.

Its sign-off run (``signoff run signoff/ccs_pipe.toml --record -j 6``) and the top are reported below
as far as they ran.

Pipe sign-off
-------------

``signoff run signoff/ccs_pipe.toml --record -j 6 -D netlist_dir=build/ccs_pipe -D
layout_dir=build/ccs_pipe`` on r33 took 11.5 minutes::

    SIGNOFF PASS ccs_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

slack passed 36 of 36 items, clocks 10 of 10, electrical 13 of 13, drc 3 of 3, lvs 7 of 7. The
figures are recorded in ``runs/signoff.csv`` (setup slack 6.683 ps, hold 9.501 ps, cell area
7,266.67 um2, wire length 422,313 um). This is the first level to be signed off.

Revision B's pipe on r33
------------------------

``make final-b-pipe views-b-pipe`` on r33 stopped twice:

* ``flow/eco_b_pipe.tcl`` checks the netlist's structure before it rewires, and stopped with
  ``eco_b: vote_stale's NOR2 does not take the miss term of the AOI21``. In r33 placement's repair
  put a buffer (``place5431``) on the miss term ``_36800_`` between its inverter and vote_stale's NOR2,
  so the NOR2 takes ``net5431``. The check now compares the two nets ahead of any buffers; the same
  cells as before were found (``_44284_``, ``_69829_``, spare NAND2 gates at 1.7 and 2.3 um).
* Its incremental detailed route of the 5 touched nets then stopped at once::

      [ERROR DRT-1231] Pin u_intake.g_threshold\[53\].value\[6\]_reg/SE does not have access point
      [ERROR DRT-1231] Pin u_intake.g_threshold\[77\].value\[11\]_reg/SE does not have access point

  These are registers that the ECO does not touch, as in revision A's ECO stage on r25 (r26, r29),
  where the fix was a full route on the kept global routes in a session of its own. Revision B's
  script has no such fallback yet, and a full route would route every net again; it was not tried in
  this run for lack of time. Revision B on r33 is open.

Top
---

``make final-top skew-top`` around r33's pipe views (flow's figures; 14:04 to 15:06 UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placed
     - +1.1 / 0.0
     - -27.7 (before hold repair)
   * - tree, after repair
     - -1.4 / -1.4
     - -1.9
   * - global route, after repair (no overflow)
     - -43.9 / -130.5 (scan_in[0] into u_pipe0)
     - -3.3
   * - detailed route (0 violations)
     - -21.5 / -50.8
     - -15.1
   * - ECO round 1 (236 cells), incremental route, 0 violations
     - +10.4 / 0.0
     - +1.1
   * - ECO round 2 (14 cells), 0 violations; finish
     - +10.1 / 0.0
     - +4.2

Routed skew (``flow/skew.tcl``): clk 181.3 ps at SS (446.2 to 627.5 ps), 129.8 ps at FF; axi_clk 14.2 ps
at SS. The project's checks on r33's pair: ``checks/port_skew.tcl`` CHECK PASS (top 10.8 ps, pipe),
``tests/scan/run.py`` SCAN PASS on the pipe's 10 chains and the top's 9, ``checks/slvt.py`` 11.11%,
``checks/spares.py`` 3.20%, all PASS. Flat timing and idle power were not run on r33.

``signoff run signoff/ccs_top.toml --record -j 8`` on r33, as far as it had run when this record was
written (about 23 minutes; drc, levels, goals and record had not ended, and the session had to stop):

* slack failed only on its pending row: ``nothing fails under the pending row ccs_top:slack: remove
  the row``; the row is removed, so setup and hold at every corner pass at the top.
* electrical fails: 28 pins over the 320 ps slew limit at SS, worst ``_21545_/B2`` at 371.7 ps, the
  loads of ``net3708`` (a BUFx10 from placement's repair driving 48 inputs of the merge unit's list
  read). The ECO stage repairs timing only; a design-rule repair after the route is open.
* clocks is OPEN under its row: clock slew 68.6 ps at TT on 9 pins of the band's tree builder leaves,
  and one port register (``spare_grid79_flop``, a chain end) 52.2 ps after the mean against 47.15 ps.
* lock, design, bench, size, structure, equiv, crossings, coverage, placement, gatesim, grid,
  parasitics, corners, power, macros, rtl, exceptions, constrained, sdc, lvs, ir, routing and mutants
  pass.

The run then ended (drc after 1,907 s)::

    SIGNOFF FAIL ccs_top (not signed off): 25 passed; failed: slack, electrical, levels; open: clocks

drc and goals pass; levels failed only on its stale pending row, which is removed with slack's.
