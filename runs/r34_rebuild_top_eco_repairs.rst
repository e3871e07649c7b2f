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
