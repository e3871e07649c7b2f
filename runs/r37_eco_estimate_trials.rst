r37: why the ECO rounds did not converge, and trials on r36's layouts
=====================================================================

r37 is a set of trials in scratch folders on the databases of r36 (the release run at ``45c3651``),
made to find why each of the pipe's ECO rounds ended at +10 ps on its repair's estimate and at -85
to -107 ps after its route, and why the top's two slew pins stayed. Each trial ran one stage or one
round by the commands of ``make``'s recipe, on a copy of r36's input database; the flow changes that
came out of them are ``7292e92``, ``50d9873``, ``9a8fbcc`` and ``95481bd``. Thread counts are given with each
trial; where they differ from the committed ones (8 for routing), routes differ from what ``make``
would give.

The ECO's repair timed its changed nets without wires
-----------------------------------------------------

``flow/eco.tcl`` reads the extraction of the round before (``read_routed_spef``) and then runs
``repair_design`` and ``repair_timing``. The resizer warned, in every round of both levels::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

With no parasitics source set, each net that the repair changes loses its extracted wires and is timed
with none. A probe on r36's pipe (``8_eco2.odb`` with the extraction that starts round 3, 4 threads):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - extraction read
     - -84.8
     - +8.6
   * - after ``repair_design`` (4 buffers in 9 nets), no source (as in r36)
     - -8.4
     - +8.6
   * - after ``repair_design``, ``est::set_parasitics_src placement``
     - -68.6
     - +8.6
   * - then ``repair_timing -setup_margin 10`` (13 cells resized), placement source
     - +10.1
     - +8.6
   * - ``estimate_parasitics -global_routing`` on the rebuilt global routes, every net
     - +142.3
     - -90.2

So 76 ps of the 84.8 ps that r36's third round "repaired" was the wire that its buffers' nets were
assumed not to have. The global-route estimate of every net is no substitute: it re-times the clock
nets too, and reads hold 99 ps worse. ``est::set_parasitics_src detailed_routing`` stopped
``repair_design`` twice (RSZ-0074 on ``_38330_``, "found route to 1 pins, expected 4"), with and
without the global routes rebuilt first. The ECO now sets the placement source after reading the
extraction (``7292e92``), with the wire resistance and capacitance per um measured on the extraction
of the trial route below: over the pipe's 4,327 signal nets longer than 20 um, the median total
capacitance is 0.216 fF per um of half perimeter (p90 0.364 fF for nets of 20 to 40 um) and the
median resistance 36.5 ohm per um for nets of 40 to 100 um (40.8 ohm for 20 to 40 um), against the
platform's 0.173 fF and 32.3 ohm.

Layer assignment at global route
--------------------------------

r36's pipe routed its I1 compare on M2 and M3 (55% used) while M6 stood at 5%. Global routes of r36's
clocked databases, 4 threads, timed on their estimate before repair:

.. list-table::
   :header-rows: 1

   * - Level
     - ``global_route`` as r36
     - with ``-resistance_aware``
     - with ``-resistance_aware -critical_nets_percentage 10``
   * - ccs_pipe
     - -100.5 / -4976.4 ps
     - -59.1 / -3057.3 ps (M6 6.3% used)
     - -59.1 / -3057.3 ps
   * - ccs_top
     - -98.9 / -1411.0 ps
     - -56.0 / -583.8 ps
     - not run

Both levels now route globally with ``-resistance_aware`` (``GRT_RESISTANCE_AWARE = 1``, in the
route and ECO stamps).

The top's slew pins: nets that must go round a pipe
---------------------------------------------------

``wire6309/A`` (330.8 ps at SS in r36's sign-off) ends ``net4343``, 117.9 um of half perimeter from
``place4343`` in the channel east of pipe 0 (x 142.6 um) to ``wire6309`` west of it (x 25.8 um), both
at y 128.5 um, inside pipe 0's height. Its route is 220.6 um long: up the channel at x 140.5 um on M3
to y 180.4 um, 114.6 um of M2 along pipe 0's north edge, and down at x 26 um. The top routes signals
up to M7 (specification, Layers: M8 and M9 carry power), and M7 runs north to south, so no net can
cross a pipe east to west; two nets of r36's top (``net4343``, ``net3459``) went round pipe 0 so. The
tree stage's repair saw the straight line (under its 120 um limit); the global route's estimate read
255.0 ps, and 318.8 ps with the resistance-aware layers. The repair at global route, which follows the
global routes, now repairs design rules with the ECO's 20% margin (``7292e92``).

Trial of the pipe (T2)
----------------------

r36's clocked pipe, routed by ``flow/route.tcl`` with the resistance-aware global routes (8 threads,
as ``make``), then the ECO rounds with the placement source and the incremental route (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - r36
   * - global route
     - -59.1 / -3057.3
     - +6.2
     - -100.5, +3.5
   * - global route after repair
     - -10.5 / -29.2
     - +3.7
     - -40.9, -2.6
   * - detailed route (0 violations), extracted
     - -38.4 / -110.9
     - +0.8
     - -64.2, -12.4
   * - ECO round 1: repair estimate, then routed (one incremental try, 771 nets and 10,557 neighbours)
     - +10.1, then -29.2 / -82.9
     - -36.3
     - -106.8 (full route)

Round 1's hold miss is on spare flops' scan path (``spare_grid75_flop`` to ``spare_grid64_flop``):
the clock trunk ``clknet_3_0_0_clk_regs``, on none of whose cells the repair had touched, was dropped
as a neighbour's net and routed again, and its leaf ``clkbuf_leaf_76_clk_regs`` then read 84.5 ps at
FF. The ECO now leaves neighbours' clock nets routed (``7292e92``). Round 1's setup, 39 ps worse than
its estimate, runs through ``place7036`` (BUFx3, 22 loads, 36.2 fF, 158 ps of slew) and an OR3x1
driving 21.2 fF; the pipe's ECO now repairs to a 25 ps margin (``ECO_SETUP_MARGIN_ccs_pipe``). Round 2
repaired from -29.2 ps to +10.9 ps on its estimate with 9 cells resized; its first route try stopped on
DRT-1231 (``decision_entry[84]_reg/SI``), and the trial was stopped during the second try to free the
cores for r38.

Trial of the top (T3)
---------------------

r36's clocked top (around r36's pipe views), routed with the resistance-aware global routes, the 20%
design-rule margin and the hold margin of 10 ps, then two ECO rounds with the placement source and the
incremental route, all at 7 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - r36
   * - global route, then after repair
     - -56.0, then -7.4
     - -7.9, then +4.6
     - -98.9, then -33.1 / -4.6
   * - detailed route (0 violations), extracted
     - -1.8
     - -13.7
     - -14.2 / -11.3
   * - ECO round 1 (339 cells, one incremental try)
     - +16.4
     - +5.0
     - fell back to a full route
   * - ECO round 2 (98 cells, one incremental try)
     - +17.2
     - +5.1
     - +13.5 / +2.8 in sign-off

After round 2, four pins of ``net9933`` read over 320 ps of slew at SS (``_20169_/B2`` 322.1 ps,
``_20167_/B2``, ``_20159_/B2``, ``_20152_/B2`` down to 320.6 ps) and three at FF: 29 loads driven by
``load_slew9948`` (BUFx16f, made by round 1's repair), which read 297.1 ps after round 1 and was
routed again in round 2 as a neighbour of a repaired cell. The top now takes a third round
(``9a8fbcc``). Round 3 of the same trial (6 threads, with the ECO of ``9a8fbcc``) ended at +21.7 ps
of setup and +8.5 ps of hold at FF, but with more than 19 pins over 320 ps at SS, up to 347.0 ps
(``_21079_/B2``) and 357.8 ps at FF: its repair had found only 2 nets over its margin, and 1,864
neighbours' nets were routed again.

Trial of the top with small neighbours (T4)
-------------------------------------------

T3's routed top, three ECO rounds again at 6 threads, with only the neighbours' nets of at most 4
pins dropped (the rest left routed; pins left without access go to the route's retry):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Worst slew at SS (ps)
   * - routed (as T3)
     - -1.8
     - -13.7
     - -
   * - 1 (675 nets and 5,620 neighbours; two route tries)
     - +11.6
     - -0.3
     - 276.3 (T3: 297.1)
   * - 2
     - +10.8
     - +8.1
     - 276.3 (T3: 322.1)
   * - 3
     - +10.6
     - +9.7
     - none over 320 (T3: 347.0)

The top's ECO now drops only such neighbours (``95481bd``); the pipe keeps every neighbour.

Revision B's flag path
----------------------

With a spare BUFx2 on write data bit 1 ahead of the clear (``50d9873``), the top's edit in its
logic-only form on r36's clocked top used 13 spare gates (the buffer ``spare_grid112_bufx2``) and
touched 29 nets, and ``tests/cases/eco_b_top_equiv.tcl`` proved it equal to revision B's synthesis:
11,694 points, 0 unproven. Its timing comes only from a routed revision B (r38).
