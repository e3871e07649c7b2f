r23: the threshold array laid out by entry, and repair at global route on calibrated wires
==========================================================================================

The RTL is that of ``b4ea994``. The pipe was built by ``make route-pipe`` (8 threads for placement, 4
for the tree, 8 for the route) in a build folder of its own: the stages up to global placement at commit ``6051168``, placement at
``b242c2b``, the tree at ``072700a`` and the route at ``b625576``, and finished by ``make final-pipe views-pipe
skew-pipe``. This is the seventh routability attempt on the threshold array, and the first that
changes how the array is placed.

Cause
-----

The 128 threshold entries each have a clock gate of their own over 20 registers. Global placement
lays the array out by bit: each bit's 128 registers sit beside that bit's read logic, so that each
entry's 20 registers spread over a median of 101 um (half perimeter) and its gate's net is the
longest clock net of the block. On the placed pipe of r19::

    entries 128 regs 2560 gates 128 {'ICGx2_ASAP7_75t_L'}
    array bbox x 24.2-71.8 y 2.2-84.2
    entry half-perimeter spans: min 82.4 median 101.4 max 115.3

With a tree under each gate, the 408 tree buffers and their via stacks to the clock layers held the
array's patch unroutable (r16, r20). Without one, the gate drove 20 registers over 100 um: 489.6 ps
of clock slew at TT (r19). Cloning each gate by location would not have helped, because the bits of
one entry are far apart: clusters of 5 registers still spanned a median of 42.8 um, and of 3, 19.4 um.

Fix
---

``flow/array_place.tcl`` lays out each gate that matches ``ARRAY_GATES`` with its own registers as
one block of 3 by 7 slots (4.05 x 1.89 um), the gate (sized to ``ICGx4``) in the middle and bit b in
the same slot of every block, on a grid of 8 by 16 blocks over the box that the first global
placement gave the array, one column a value of the queue's low three bits. The blocks are held
FIRM while the rest is placed again, then released. A gated net within 10 um is routed on the signal
layers (``CLOCK_LOCAL_UM``), and a gate keeps its tree unless its registers lie within 12 um
(``SMALL_GATE_SPAN_UM``; the threshold read port's 20 spread registers on one gate read 111.6 ps
without a tree in the first tree of this run, which was rebuilt). Other changes in this run:

- the spares go in before the port buffers and ``repair_design``, so that ``scan_en`` is buffered to
  their SE pins too;
- port registers further than 25 ps from the mean insertion move to a leaf of their own tree nearer
  the mean (``flow/port_leaves.tcl``);
- the signal layers' RC at global route is calibrated against r19's extraction, and the repair there
  keeps 10 ps of setup margin.

The RC calibration compared r19's global-route estimate, written as SPEF by ``estimate_parasitics
-global_routing -spef_file``, with its extracted SPEF, net by net (23,925 nets over 0.5 fF)::

    est C  0.5-2 fF:  14958 nets  C ext/est median 0.864  R ext/est median 0.822
    est C    2-5 fF:   4053 nets  C ext/est median 1.062  R ext/est median 0.921
    est C   5-10 fF:   2118 nets  C ext/est median 1.124  R ext/est median 0.954
    est C  10-20 fF:   2361 nets  C ext/est median 1.155  R ext/est median 0.987
    est C    >20 fF:    435 nets  C ext/est median 1.179  R ext/est median 0.970

Capacitance is scaled by 1.12 and resistance by 0.95 on M2 to M7, for the nets over 2 fF that set the
paths.

Results
-------

On the placed pipe every entry's registers lie within 4.3 um of each other and 2.2 um of their gate.
Clock slew at the entries' pins on the tree's estimate, at TT::

    r23: entry clock pins 2560, worst slew 26.7 ps, 0 over 60 ps
    r19: entry clock pins 2560, worst slew 239.4 ps, 2560 over 60 ps

Stage figures::

    timing: setup WNS 53.0 ps, TNS 0.0 ps at SS; hold WNS -14.5 ps at FF, 11.8 ps at SS     (placed)
    cts: after repair, setup WNS -78.1 ps, TNS -283.5 ps at SS; hold WNS 2.3 ps at FF, 19.3 ps at SS
    route: global route, setup WNS -135.6 ps, TNS -6944.1 ps at SS; hold WNS 1.4 ps at FF, 15.9 ps at SS
    route: global route after repair, setup WNS -27.1 ps, TNS -95.2 ps at SS; hold WNS 2.6 ps at FF, 18.5 ps at SS

The worst path after the repair at global route runs from ``u_intake.queue_low[4]_reg`` through the
one-hot threshold read to ``u_intake.slot_select1[1]_reg``.

The detailed route ended with no violation after 7 passes, in 40 minutes at 8 threads (r19: 14 passes,
72 minutes). Violations after each pass::

    r23: 21069 4933 4700 267 15 1 0
    r19: 26568 8189 7603 1214 662 535 447 304 295 161 27 4 4 0

``flow/drc_bins.py`` on the report after pass 1: 3,402 of the 4,933 (69.0%) lie in the array's box
(x 24 to 69, y 2 to 79 um), 1,269 in r19's patch (x 40 to 60, y 30 to 60; r19 had 2,619 there);
18.7% have a supply net as one party.

The finish stage, on the extracted wires::

    finish: extracted, setup WNS -55.7 ps, TNS -158.1 ps at SS; hold WNS -3.2 ps at FF, 14.6 ps at SS
    r19:    extracted, setup WNS -138.0 ps, TNS -1681.3 ps at SS; hold WNS -75.7 ps at FF, -57.8 ps at SS

Three endpoints miss setup, all in the I1 compare: ``u_intake.queue_low[2]_reg`` to ``valid1_reg``
(-55.7 ps) and to ``slot_select1[1:0]`` (-55.6 and -46.9 ps); the next endpoint has +6.4 ps. The path
spends 179.6 ps in one ``OR3x1`` (RVT) of the select decode and 249 ps in the AND4, AND5 and AND4
after it, which the repair at global route did not size, since it read the path at -27.1 ps. The
global route's estimate was 28.6 ps better than the extraction here after calibration (r19: 82.7 ps
at its worst path). Hold misses at FF are within 3.2 ps, on the ring macros' write data and one
threshold entry's D pin.

Own checks on the routed pipe: SLVT 8.08% (``checks/slvt.py``); spares 3.20%, every cell within
16.3 um of a spare gate (``checks/spares.py``). The spares check counts 81 spare gates within 10 um
of the cells on ``vote_stale``, but only 16 stand within 10 um of the three gates that revision B
changes (``_44254_``, ``_44284_``, ``_69829_``), against 30 (design review RB2).

Sign-off
--------

``signoff run signoff/ccs_pipe.toml -D netlist_dir=build/r23/ccs_pipe -D layout_dir=build/r23/ccs_pipe
--record -j 4`` (39 minutes)::

    SIGNOFF OPEN ccs_pipe (not signed off): 25 passed; open: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r19
     - r23
   * - slack, setup at SS
     - -138.0 ps, 62 endpoints
     - -55.7 ps, 3 endpoints (158.1 ps in all)
   * - slack, hold at FF
     - -75.7 ps, 137 endpoints
     - -3.2 ps, 16 endpoints (23.1 ps in all)
   * - slack, minimum pulse width at SS
     - -96.8 ps on 79 entry clock pins
     - passes
   * - clocks, slew at TT
     - 489.6 ps on 2,608 pins
     - 93.7 ps on 27 pins (``spare_grid130_flop/CLK``)
   * - clocks, port-register skew at SS
     - 57.4 ps, 212 of 639 over 47.15 ps
     - 28.4 ps, passes
   * - clock skew at SS (``flow/skew.tcl``)
     - 249.1 ps (275.5 to 524.6, mean 353.5)
     - 78.8 ps (277.4 to 356.1, mean 308.5)
   * - electrical, slew over 320 ps at SS
     - 3,156 pins, 617.2 ps
     - 32 pins, 341.2 ps
   * - die area (goal at most 20,000 um2)
     - 19,924.9 um2
     - 19,924.9 um2, passes
   * - routing, drc, lvs, equiv, rtl, mutants, gatesim, ir
     - pass
     - pass

The 27 clock pins over 60 ps are spare flops on the leaves that also drive the vote banks' clock pins
(25 fF each) behind a BUFx8; the next build sizes those leaves' buffers to BUFx12f. The three setup
misses and the hold misses are what the ECO stage is for (below).

ECO stage
---------

``flow/eco.tcl`` at commit ``b625576`` (no setup margin), run by hand on a copy of the routed database
at 4 threads (``make eco-pipe`` runs the same script at 8)::

    eco: routed, setup WNS -55.7 ps, TNS -158.1 ps at SS; hold WNS -3.2 ps at FF, 14.6 ps at SS
    eco: 264 cells added or resized
    eco: 593 nets to route again
    eco: 8065 more nets to route again, on the cells within 1 um of them
    eco: detailed route left 0 violations
    eco: after the ECO, setup WNS -11.8 ps, TNS -23.8 ps at SS; hold WNS 8.0 ps at FF, 22.7 ps at SS

The detailed route of the 8,658 reopened nets went 22250 2890 204 16 0 in 65 minutes. Three
endpoints of the I1 compare are left, now from ``u_intake.queue_high[8]_reg`` (-11.8, -11.1 and
-0.9 ps): the repair's estimate of the rerouted nets was about 12 ps better than their extraction.
The stage now repairs setup with the level's 10 ps margin (``SETUP_MARGIN``). r19's ECO reopened
21,305 nets and had not ended after two passes.

The stage with that margin, at 8 threads as ``make eco-pipe`` runs it at ``08f83c1``, from the same
routed database::

    eco: 307 cells added or resized
    eco: 700 nets to route again
    eco: 9227 more nets to route again, on the cells within 1 um of them
    eco: detailed route left 0 violations
    eco: after the ECO, setup WNS -12.7 ps, TNS -26.6 ps at SS; hold WNS 8.5 ps at FF, 23.8 ps at SS

Its repair reached +10.1 ps on its own estimate, and the extraction after the route read 22.8 ps
less on the same three I1 endpoints, so the margin bought nothing there. ``flow/finish.tcl`` and a
whole ``signoff run ... --record`` on the result (32 minutes at 4 jobs)::

    SIGNOFF OPEN ccs_pipe (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r23 routed
     - r23 after the ECO
   * - setup at SS
     - -55.7 ps, 3 endpoints
     - -12.7 ps, 3 endpoints (26.6 ps in all)
   * - hold at FF
     - -3.2 ps, 16 endpoints
     - passes (+8.5 ps)
   * - clock slew at TT
     - 93.7 ps on 27 pins
     - 96.3 ps on 27 pins
   * - slew over 320 ps
     - 32 pins at SS, 27 at TT, 29 at FF
     - 9 pins at FF only (329.7 ps)
   * - cell area
     - 7,255.9 um2
     - 7,272.3 um2

``runs/signoff.csv`` holds this run's figures. The committed flow now finishes the pipe from its ECO
(``FINISH_FROM_ccs_pipe = 8_eco``).

The top around the pipe of r23
------------------------------

``make final-top skew-top`` in the same build folder built the top for the first time by make around
the routed pipe's views (commits ``2092e5c`` to ``8d02fbe``: the tree kept in the band, the M7 straps
at 4.32 um and the M8 and M9 mesh at 10.8 um, the status register's spare flops on clk). The die is
514.9 x 222.5 um (114,565 um2, within the 115,500 um2 goal)::

    timing: setup WNS -8.7 ps, TNS -12.5 ps at SS; hold WNS -29.5 ps at FF, 30.5 ps at SS     (placed)
    cts: pipe registers -1.3 ps from the top's clk registers at SS
    cts: axi_clk registers -7.0 ps ahead of clk registers at SS
    cts: after repair, setup WNS -65.7 ps, TNS -1274.3 ps at SS; hold WNS 2.6 ps at FF, 4.6 ps at SS
    route: global route, setup WNS -161.4 ps, TNS -3550.4 ps at SS; hold WNS -106.4 ps at FF, -87.2 ps at SS

After the tree the top's clk registers spread from 449.0 to 660.5 ps at SS (211.5 ps, mean 531.7) on
the placement estimate, with ``u_snapshot``'s gated registers at both ends. At global route the
setup repair reached +0.7 ps on its estimate, but the hold repair met 2,178 endpoints at up to
-106.4 ps at FF (140.8 ns in all, led by ``u_snapshot.shadow_entry[1260]_reg/D``) and was still
inserting buffers after 65 minutes, so the run was stopped before the detailed route. A global route of the same tree without repair (4 threads, by hand) shows where the time goes. The
snapshot's shadow registers are clocked after the merge unit's list registers that feed them, by
about 85 ps at SS and 93 ps at FF, where the tree's placement estimate had them 19 ps before:

.. list-table::
   :header-rows: 1

   * - Registers
     - tree, estimate, SS
     - global route, SS
     - global route, FF
   * - ``u_snapshot.shadow_entry`` (1,456)
     - 507.0 to 530.2, mean 517.7
     - 629.3 to 663.0, mean 644.4
     - 417.3 to 441.2, mean 427.5
   * - ``u_merge`` (1,115)
     - 516.1 to 574.7, mean 537.1
     - 539.0 to 594.1, mean 558.9
     - 323.6 to 357.2, mean 334.2

The shadow's gated branch gains about 125 ps from the tree's estimate (``set_wire_rc -clock`` on M5)
to its global routes, the merge unit's about 22 ps, so the tree is balanced on a model that misses
that branch's wires. The top's tree must be judged, and balanced, on the global routes' parasitics
before its hold can be repaired in reasonable time; the top of record stays r16's.

Notes
-----

The place stage's stamp was updated by hand once in this build folder, after commits ``c496349`` and
``8d02fbe`` changed only the top's branch of ``flow/place.py`` and ``flow/spares.py`` (the status
register's spare flops), and the pdn stage's after ``c496349`` changed only the top's grid in
``flow/pdn.tcl``; the pipe's stages were not rerun for those commits.
