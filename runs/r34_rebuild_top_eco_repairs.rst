r34: both levels rebuilt again, a third pipe ECO round and the top's repairs after the route
============================================================================================

The machine that held r33 was replaced, and with it every database. r34 rebuilds both levels by
``make`` from an empty build folder at the committed thread counts, with three changes to the flow
made while the pipe was building:

* ``flow/eco.tcl`` (``4668d82``, ``f67e41a``): at the top only (settings in ``flow/backend.mk``, empty
  for the pipe), the ECO stage now (1) moves port registers further than 30 ps from the mean arrival at
  SS to a leaf nearer it on the extracted wires (``balance_port_registers``, as the tree stage does on the
  placement estimate), (2) drives one size larger each clock leaf whose register pins see more than 70
  ps at SS, and (3) repairs slew and capacitance with a 20% margin. These answer r33's top sign-off:
  ``spare_grid79_flop`` 52.2 ps after the mean, 9 band leaves at 68.6 ps at TT, and 28 loads of one
  placement buffer at 371.7 ps at SS.
* Revision B's detailed route runs in sessions of its own (``flow/eco_b_detail.tcl``); a try that stops
  with DRT-1231 is followed by one that also reroutes the nets on the pins that it named, up to four.
* ``flow/backend.mk`` (``83d9f28``): a third ECO round for the pipe, after the second one below.

The leaf helpers moved from ``flow/cts.tcl`` to ``flow/clock_util.tcl`` unchanged; the pipe's tree
gives r33's figures to the tenth of a picosecond, so the move changed nothing.

Pipe
----

``make views-pipe skew-pipe`` from 17:19 UTC; the third round and the finish by the same target after
``83d9f28``.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - placed
     - +40.5 / 0.0
     - -14.6 (before hold repair)
     - 44,099 cells, SLVT 8.4%; spares 3.60%; as r33
   * - tree, after repair
     - +2.9 / 0.0
     - +7.8
     - as r33
   * - global route, after repair
     - -53.6 / -159.9
     - +7.3
     - no overflow (r33: -27.5 / -105.6, hold +5.1)
   * - detailed route
     - -87.3 / -258.4 (extracted)
     - -0.9
     - 0 violations, 15 min 52 s at 8 threads (r33: -82.8)
   * - ECO round 1 (264 cells), full route
     - -71.4 / -212.8
     - -39.3
     - 0 violations (r33: 285 cells, -1.2 / -22.8)
   * - ECO round 2 (92 cells), full route
     - -3.7 / -10.5
     - +9.2
     - 0 violations; three endpoints of the I1 compare (``u_intake.slot_select1``, ``valid1``) from
       ``u_intake.queue_low[3]_reg`` (r33: 79 cells, +6.7 / +9.5)
   * - ECO round 3 (22 cells), full route
     - +8.6 / 0.0
     - +9.5
     - 0 violations
   * - finish (extracted)
     - +8.6 / 0.0
     - +9.5
     - 0 unplaced cells, 0 open supply pins

Placement and the tree repeat r33 exactly; the routing stage's global route and its repair do not,
with the same ``flow/route.tcl``, ``flow/platform.tcl`` and thread count (r33 ran on the machine before
this one). The cause was not found. Since every ECO round routes every net of the pipe again, each
round's result lies up to about 80 ps from the repair's estimate (round 1 here), and two rounds were
not enough; the third round is now part of the stage.

Routed clock skew (``flow/skew.tcl``): 103.4 ps at SS (291.0 to 394.4 ps insertion, mean 312.8 ps),
81.9 ps at FF (r33: 86.1 and 65.8 ps).

Pipe sign-off
-------------

``signoff run signoff/ccs_pipe.toml --record -j 6 -D netlist_dir=build/ccs_pipe -D
layout_dir=build/ccs_pipe --out build/signoff/ccs_pipe`` on r34's pipe took about 12 minutes::

    SIGNOFF PASS ccs_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

slack 36 of 36 items, clocks 10 of 10, electrical 13 of 13, drc 3 of 3, lvs 7 of 7; its figures are in
``runs/signoff.csv``. r34's pipe replaces r33's as the pipe of record.

Revision B's pipe on r34
------------------------

``make final-b-pipe views-b-pipe`` on r34's routed pipe. The edit (``flow/eco_b_pipe.tcl``) found
``~count_within`` at ``_14852_`` and the age term at ``_38506_``, used ``spare_v4_34_nand2x1`` (1.7 um)
and ``spare_v4_22_nand2x1`` (2.3 um), and routed its 5 nets again globally. The first detailed route
stopped as on r33::

    [ERROR DRT-1231] Pin u_intake.g_threshold\[53\].value\[6\]_reg/SE does not have access point

The second try, in a session of its own, dropped the wires of that pin's net (``net7882``) as well and
routed with 0 violations; 6 nets were routed again in all. The finish reads +8.6 ps setup and +9.5 ps
hold, as revision A, and the views give +201.6 ps setup and +16.8 ps hold at TT, +253.6 and +9.5 ps at
FF.

Top, first build
----------------

``make final-top skew-top`` around r34's pipe views, from 19:26 UTC (flow's figures):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placed
     - -51.5 / -55.2
     - -31.7 (before hold repair)
   * - tree, after repair
     - -10.2 / -25.9
     - -3.0
   * - global route, after repair (no overflow)
     - -20.9 / -38.4
     - -1.4
   * - detailed route (0 violations)
     - -39.2 / -58.4
     - -16.9
   * - ECO round 1 (445 cells), incremental route, 0 violations
     - +0.2 / 0.0
     - -7.6
   * - ECO round 2 (60 cells), incremental route, 0 violations; finish
     - -0.5 / -0.6
     - -7.5

The ECO's new steps on this top: no port register was found further than 30 ps from the mean at SS,
no clock leaf over 70 ps at SS, so neither moved nor sized anything; the design-rule repair ran with
its 20% margin. Routed skew (``flow/skew.tcl``): clk 150.9 ps at SS (455.7 to 606.5 ps, mean 499.9),
109.6 ps at FF (mean 299.4); axi_clk 16.2 ps.

The flow's hold miss at FF was ``time_base[5]`` into ``time_base_q[5]_reg`` (-7.5 ps), whose input
delay counted from ``spare_grid125_flop``'s clock pin at 250.0 ps, 49 ps before the mean at FF. The
SDC's ``at_mean_arrival`` chooses that register when the SDC is read, and the ECO stage read it before
the extracted wires, so the choice was made on arrivals without wires.

``signoff run signoff/ccs_top.toml --record -j 8`` on this top, stopped after 750 s (before drc) once
slack had failed, since the cause was found:

* slack fails: setup -48.1 ps at SS in function, ``time_base[10]`` to ``time_base_q[10]_reg/D`` (2 of
  11,725 endpoints, -66.1 ps in all); hold -0.13 ps at FF, ``spare_grid82_flop/QN`` to
  ``time_base_q[5]_reg/SI`` in function and shift. The time_base inputs carry the flow's hold repair
  for the misplaced reference.
* electrical and clocks fail only on their pending rows (nothing fails under them): the slew limit at
  SS, the clock slew at TT and the port registers' skew are met on this layout. Both rows are removed.
* lock, design, bench, size, structure, equiv, coverage, crossings, placement, gatesim, grid,
  parasitics, corners, power, sdc, macros, ir and lvs pass; drc, routing, mutants, levels, goals and
  record had not ended.

The fix (``3ca3aec``): with ``ECO_SDC_ON_WIRES=1`` (the top) the ECO stage reads the SDC after the
extracted wires. The pipe's setting is empty and its ECO unchanged.

Top, ECO stage again from the routed database
---------------------------------------------

The ECO rounds, the finish and the skew report were run again from the first build's
``8_route.odb`` at ``3ca3aec``. They were run by the commands that ``make -n`` prints for those
targets, not by ``make`` itself: the changed ``flow/eco.tcl`` is also an input of the pipe's ECO stage,
so ``make`` would have redone the pipe's three rounds and then the whole top, for a change whose
setting is empty for the pipe (``make -o`` on the pipe's files did not stop that: a first try started
the pipe's ECO and a second rebuilt the top's floorplan before each was stopped; the top's floorplan
database was rewritten, its later databases were not). A clean ``make`` builds the same steps.

.. list-table::
   :header-rows: 1

   * - Stage (the ECO's own figures, SDC read on the extracted wires)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - detailed route, as the first build
     - -8.2 / -8.2
     - -16.9
   * - ECO round 1 (237 cells), incremental route, 0 violations
     - +18.7 / 0.0
     - -8.0
   * - ECO round 2 (19 cells), incremental route, 0 violations
     - see sign-off below
     - see sign-off below

The route sessions and the finish still read the SDC before their extraction, so the figures that
they print (-21.0 ps setup, -12.0 ps hold at FF after the finish) count the port budgets from a
reference chosen without wires; they are not the layout's timing, which sign-off gives below. That
ordering in ``flow/eco_route.tcl`` and ``flow/finish.tcl`` is a known weakness of the flow's reports
and is not changed here. Routed skew (``flow/skew.tcl``): clk 147.1 ps at SS (455.7 to 602.8 ps, mean
499.3), 106.6 ps at FF; axi_clk 16.2 ps at SS.

Top sign-off
------------

``signoff run signoff/ccs_top.toml --record -j 8 -D netlist_dir=build/ccs_top -D
layout_dir=build/ccs_top -D pipe_dir=build/ccs_pipe`` on the rerun top (21:23 to 22:00 UTC, drc
2,130 s)::

    SIGNOFF PASS ccs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +17.6 ps and hold +4.4 ps (slack 36 of 36 items), clocks 16 of 16, electrical 13 of 13, drc 3 of
3, lvs 7 of 7, levels and goals pass; the figures are in ``runs/signoff.csv``. No row of
``signoff/pending`` names ``ccs_top``.

Revision B's top on r34
-----------------------

``flow/eco_b_top.tcl`` stopped on r34's top at its structural check::

    Error: eco_b_top.tcl, 221 eco_b: _24268_/B is not link_clear

Placement's repair had put ``place3930`` (a BUFx5) between link_clear's inverter and the read bit's
AOI21. The check now follows buffers (``99837fc``); the logical edit alone then went through on the
routed top, and the ECO by the recipe's commands of ``make final-b-top`` used 12 spare gates and one
spare flop, routed its 26 nets again globally and in detail with 0 violations at the first try (no pin
named by DRT-1231), and finished.

Project checks on r34's pair
----------------------------

* ``checks/slvt.py``: CHECK PASS 11.71%. ``checks/spares.py``: CHECK PASS 3.20%.
* ``checks/port_skew.tcl``: pipe CHECK PASS, top CHECK PASS 10.5 ps.
* ``tests/scan/run.py``: SCAN PASS on the pipe's 10 chains and the top's 9.
  ``tests/fourstate/run.py``: FOURSTATE PASS.
* ``checks/power_ratio.py`` (65,536-cycle sweep period, SAIF, routed netlists and SPEF): CHECK FAIL,
  22.56% at TT (a pipe alone 19.27%, the top's own cells 54.24%; idle 21.64 mW against 95.91 mW),
  25.31% at SS, 22.40% at FF. r28 read 21.64% at TT.
* ``checks/flat_timing.tcl`` (2 threads): CHECK FAIL, 5 of 6 runs. Function at SS: setup -16.2 ps from
  ``scan_in[1]`` into ``u_pipe0/cfg_wdata_in[20]_reg``, the first flop of a chain, timed in function
  mode across the pipe boundary; hold -5.2 ps from ``time_base[11]``. Function at TT passes (+109.9 ps,
  +0.5 ps). Function at FF: hold -0.8 ps on 4 endpoints across the pipe boundaries. Shift at SS, TT and
  FF: 52,802 unconstrained endpoints, which the check fails; the cause was not looked into in this run.
  r28: 6 of 6 failed, setup -52.0 ps.

Revision B's sign-off
---------------------

``signoff run signoff/ccs_pipe_b.toml --record -j 6`` (revision B's synthesis as the netlist, r34's
pipe as revision A's layout): the first run failed only on the five pending rows of r31, under which
nothing failed (slack, clocks, electrical, goals, record); with them removed::

    SIGNOFF PASS ccs_pipe_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

0 cells added, removed, resized or moved, 6 nets rerouted, setup +8.6 ps, hold +9.5 ps.

``signoff run signoff/ccs_top_b.toml --record`` (revision B's top synthesis, r34's top as revision
A's layout, revision B's pipe): the first run (``-j 6``) failed only on r31's six pending rows (equiv,
slack, clocks, levels, goals, record; nothing failed under any of them). With them removed, a second run
(``-j 7``, 22:01 to 22:41 UTC)::

    SIGNOFF PASS ccs_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

0 cells added, removed, resized or moved, 29 nets rerouted, setup +10.2 ps, hold +4.5 ps. The figures
of both are in ``runs/signoff.csv``.
