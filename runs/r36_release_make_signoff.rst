r36: the release run's ``make signoff`` from a clean clone of 45c3651
=====================================================================

r36 is the second ``make signoff`` end to end, started for release 1.0: a clean clone of ``45c3651`` in
a new folder, with an empty build folder, on the machine of r34 and r35::

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -k -j4 SIGNOFF_CORES=6 signoff        # 03:53 to 08:21 UTC (4 h 28 min), exit 2

``45c3651`` is r35's flow with the three fixes that r35 found: the pipe's ECO repairs design rules with
a 20% margin (``a1911b6``), the top's ECO sizes clock leaves over 55 ps at SS (``9a1b19e``), and
revision B's top takes the start term's NAND2 from the spare nearest start's driver (``45c3651``).
Scratch trials on r35's and r36's databases ran beside it at 4 and 6 threads, so stage times are those
of a shared machine.

Pipe
----

Placement, the tree and its repair gave r35's figures; the global route and everything after it
differed.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - placed
     - +40.5 / 0.0
     - -14.6 (before hold repair)
     - as r35
   * - tree, after repair
     - +2.9 / 0.0
     - +7.8
     - as r35
   * - global route, after repair
     - -40.9 / -123.8
     - -2.6
     - no overflow (r35: -41.9 / -130.1)
   * - detailed route
     - -64.2 / -199.7 (extracted)
     - -12.4
     - 0 violations, 18 min 3 s at 8 threads (r35: -61.3)
   * - ECO round 1 (314 cells), full route
     - -106.8 / -316.3
     - -20.7
     - 0 violations (r35: -69.9)
   * - ECO round 2 (94 cells), full route
     - -84.8 / -250.9
     - +8.6
     - 0 violations (r35: +1.3)
   * - ECO round 3 (17 cells), full route; finish
     - -92.0 / -272.8
     - +5.3
     - 0 violations; 0 unplaced cells, 0 open supply pins (r35: +3.8)

Each round's repair ended at +10 ps or better on its own estimate (round 2 +11.0, round 3 +10.1 ps), and
each full route, which lays all of the pipe's 47,000 nets again, brought the worst path back below
-80 ps. The paths are the I1 compare into ``u_intake.slot_select1`` and ``valid1``: round 1 ended on
``u_intake.queue_high[9]_reg``'s clock-to-output (174.8 ps at SS into an INVx3 of 135.7 ps), rounds 2
and 3 on AND3x1 gates of the threshold read that stand 36 to 42 um from the OR4 they feed
(``_61541_``, 206.2 ps into 12.6 fF and 1.47 kohm, then its neighbour ``_61540_``, 181.9 ps). Each
round's repair mended the path that the route before had shown, and timed its neighbour, on the route
before, within the margin.

What holds the pipe's I1 compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more ECO rounds were tried on r36's routed pipe (``8_eco3``) in a scratch folder at 6 threads, with
the detailed route changed to reroute only the repaired nets and their neighbours (incremental), and
to drop the net of any pin that the router could not reach (DRT-1231) and try again, as revision B's
detailed route does. Round 4 repaired 29 cells (1,616 nets rerouted; one retry after DRT-1231 on
``u_intake.g_threshold[85].value[6]_reg/SE``) and ended at -75.4 ps; round 5 repaired 33 cells (1,878
nets) and ended at -98.4 ps, each after a repair that had ended at +10 ps or better on its own
estimate. The incremental route did not close the pipe either, so the change was not committed.

Round 5's worst path, timed on its extraction with the pipe's SDC (slew in the third column)::

    40   61.7   24.8   34.7  680.9 v wire11522/Y (BUFx16f_ASAP7_75t_R)
               278.9   92.5  773.4 v _61540_/C (AND3x4_ASAP7_75t_SL)
     1   14.9   55.1   97.0  870.4 v _61540_/Y (AND3x4_ASAP7_75t_SL)

The threshold read's decode bit from ``u_intake.queue_low[3]_reg`` is broadcast to 40 AND3 gates over a
patch of the array about 20 by 50 um, from a driver about 70 um from the farthest gate: the wire to
``_61540_`` adds 92.5 ps and 278.9 ps of slew at SS, which no resizing of the AND3 mends (x1, x2 and x4
read 181.9, 147.6 and 189.5 ps over rounds 3 to 5). The ECO's repair buffered the net's trunk into a
chain of four single-load BUFx16f (``wire11254``, ``wire11440``, ``wire11505``, ``wire11522``), which
leaves the 40 loads on one long net. Since each repair ended at +10 ps or better, its estimate timed
this path at least 85 ps faster than the routed extraction did (the estimate of the net alone was not
printed). The same net's far loads failed r36's ``electrical`` (``_61342_/B`` at 322.3 ps
at FF against 320). The pipe has 3,170 signal nets over 30 um of half perimeter, 878 over 60 and 346
over 80 (r36's ``8_eco3``). The next attempt splits such broadcasts by location before the route (a
maximum wire length at the tree stage's repair, or load splitting of the threshold read's decode
bits), judged on the routed extraction of this net rather than on the estimate.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - tree, after repair
     - -12.2 / -14.5
     - +1.9
     -
   * - global route, after repair
     - -33.1 / -66.1
     - -4.6
     - no overflow
   * - detailed route
     - -14.2 / -23.0 (extracted)
     - -11.3
     - 0 violations
   * - ECO round 1 (293 cells)
     - +20.0 / 0.0
     - -0.4
     - incremental route stopped on DRT-1231 (``list_entry[1318]_reg/SE``), every net routed again; 0
       violations
   * - ECO round 2 (109 cells); finish
     - +22.0 / 0.0
     - +2.8
     - incremental route stopped on DRT-1231 (``list_entry[686]_reg/SE``), every net routed again; 0
       violations; the round's own report lists 2 slew violations, ``wire6309/A`` at 330.76 ps and
       ``u_snapshot.port_wdata[169]_reg/D`` at 329.09 ps at SS against 320

Routed skew (``flow/skew.tcl``): clk 167.4 ps at SS (449.1 to 616.5 ps, mean 489.6). Three clock leaf
drivers over 55 ps at SS were sized up in round 1 (the threshold of ``9a1b19e``), and the top's
``clocks`` passed at sign-off.

Both of the top's rounds fell back to a full route after DRT-1231 on an untouched register's SE pin.
The two slew violations were already in round 1's own report (``wire6309/A`` 329.00 ps,
``u_snapshot.port_wdata[169]_reg/D`` 327.77 ps), and round 2's repair, with its 20% design-rule margin,
did not mend them. ``wire6309/A`` is the only load of ``net4343``, driven by ``place4343`` (BUFx10) 117 um
to the east at the same height (x 142.6 against 25.8 um, y 128.5 um), a net that crosses pipe 0 from
the channel east of it (x 140.8 to 152.1 um) to the strip between it and the history column (x 17.6 to 27.6 um), and no buffer can stand over the pipe; at 117 um it is
just under the top's 120 um limit of wire length at the tree stage (``MAX_WIRE_UM_ccs_top``). Why the
ECO's repair neither sized its driver up nor moved a buffer to the net's ends was not traced. A trial of round 2 on r36's
``8_eco`` in a scratch folder, with the incremental route retried after DRT-1231 (the named pin's net
dropped too, as revision B's route does), routed after one retry (``list_entry[686]_reg/SE``) with 0
violations, +20.9 / +2.7 ps, and the same two pins (328.99 and 327.90 ps). The retry was committed
after r36 (``7b0082b``) because it keeps the top's rounds incremental; it does not mend the two pins.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Configuration or check
     - Result
   * - ccs_pipe
     - SIGNOFF FAIL: slack (setup -92.0 ps at SS, ``u_intake.queue_low[3]_reg`` to
       ``u_intake.slot_select1[1]_reg``, 3 endpoints), electrical (``_61342_/B`` 322.3 ps and
       ``_61193_/A2`` 321.6 ps at FF against 320); 25 passed; hold +5.3 ps
   * - ccs_top
     - SIGNOFF FAIL: electrical (``wire6309/A`` 330.8 ps at SS, 325.2 at FF), levels (the pipe's
       verdict); 26 passed, clocks (16 of 16) and slack (+13.5 / +2.8 ps) among them
   * - ccs_pipe_b
     - SIGNOFF FAIL: the pipe's slack and electrical; 26 passed, frozen and equiv among them
   * - ccs_top_b
     - SIGNOFF FAIL: slack (hold -2.0 ps at FF, ``request_wdata[1]_reg/QN`` to
       ``spare_status_0_flop/D``, the flag's clear path that revision B adds), the top's electrical,
       levels; 26 passed, frozen, equiv and goals (9 of 9) among them; setup +13.6 ps. The start
       term's NAND2 was ``spare_grid49_nand2x1`` (``45c3651``), 12 gates and one flop, 27 nets
   * - fourstate, port_skew (pipe 310.2 ps mean, top 9.1 ps), scan shift (10 and 9 chains), slvt
       (11.79%), spares (3.19%)
     - PASS
   * - power_ratio
     - FAIL, pending: 22.50% TT, 25.26% SS, 22.35% FF
   * - flat_timing (the check at ``45c3651``)
     - FAIL, pending: 5 of 6 runs; function SS -88.9 ps (inside the pipes), hold -2.4 ps at TT and -3.5
       ps at FF in both modes
   * - handoff
     - PASS: 44 files in ``build/handoff/rev_a`` and ``rev_b``

The flat timing check of ``d41170d`` (the top's own reference registers) on r36's netlists and SPEF,
run beside the release run at 2 threads, gave the same verdict::

    CHECK FAIL flat_timing -88.9ps 5 of 6 runs failed: func SS -88.9ps, func TT -2.4ps, func FF -3.5ps, shift TT -2.4ps, shift FF -3.5ps

The hold misses are on paths out of ``u_pipe1`` into the top; the descriptor inputs into ``u_pipe0``,
which failed on r35, pass (+3.8 ps function, +1.6 ps shift at FF).

What r36 leaves
---------------

* ``45c3651`` is not released and no v1.0 tag was made. The configuration of record stays r34's.
* The top's clock-slew threshold (``9a1b19e``) and revision B's start-term spare (``45c3651``) did what
  they were for: the top's clocks pass, and revision B's top sets no setup path of its own (+13.6
  against A's +13.5 ps).
* The pipe's ECO does not converge on the threshold read's broadcast nets (above); the top's ECO leaves
  two slew pins that its own report lists; revision B's flag path needs hold margin in revision A.
* Placement and the tree gave r35's figures (not compared cell by cell), and the routes differed.
