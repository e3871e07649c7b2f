r51: make signoff of 8d48df9, stopped in the pipe's ECO (route not converging)
==============================================================================

r51 is ``make -k -j4 SIGNOFF_CORES=6 signoff`` from a clean clone of ``8d48df9`` with an empty build
folder, started at 21:49 UTC at nice 10, to be the run of record of the RTL of ``52ce8e2`` (the
``rtl`` mend) and the flow of ``8d48df9`` (the ``electrical`` mend: ``scan_en`` free in the flow's
sessions, its setup paths false, its hold timed). r50's record gives both causes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (pipe, flow's figures)
     - Ended (UTC)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - synthesis, floorplan, grid
     - 21:51
     - -
     - -
   * - global placement (``check_setup`` clean), placement, scan
     - 21:59
     - -
     - -
   * - clock tree, after repair
     - 22:01
     - -33.2
     - +7.0
   * - global route, after repair
     - 22:06
     - -20.5
     - +6.2
   * - detailed route, 0 violations
     - 22:31
     - -77.2 (extracted, at the ECO's start)
     - +3.8
   * - ECO round 1: 315 cells, 788 nets and 10,314 neighbours; first incremental try stopped on
       DRT-1231 at ``u_ring.g_queue[78].slot[0]_reg/SI``, the second left 181 violations after its 20
       passes
     - 00:41
     - -87.0
     - -18.8
   * - ECO round 2: 308 cells (191 hold buffers, one capture register ``u_intake.valid1_reg`` clocked
       one buffer later), 684 nets and 7,588 neighbours; its incremental route had 1,060 violations
       after 13 of 20 passes (1,605, 1,433, 1,238, 1,159, 1,060 in passes 9 to 13), when the run was
       stopped at 02:08
     - stopped
     - -
     - -

The pipe's first repair in round 1 found 70 slew violations (67 buffers in 66 nets). On the routed
pipe with the round's own extraction, in a flow session with the design's slew limit set to 256 ps
(the ECO's 20% margin), 342 scan-enable (SE) pins and 169 other pins were over it; at 320 ps, 99 SE
pins and 5 others. Until ``8d48df9`` the flow held ``scan_en`` at a constant and none of these SE
nets was repaired or counted. r46's pipe, built that way, passed sign-off's electrical check, so its
SE nets happened to be under 320 ps at sign-off; on this layout they are not, and the ECO now buffers
them. The ECO rounds change more cells than r46's (315 and 308 against 244 and 109), and each
incremental route runs 20 passes of about 5 to 11 minutes at about one core of the eight (``cpu
time = 00:12:24, elapsed time = 00:11:13`` in one pass) where r46's took up to 23 minutes a try.

Why the ECO's routes did not converge
-------------------------------------

All 181 violations that round 1 left (``8_eco_drc.rpt``: shorts, end-of-line and spacing on M2 to
M6, 35 of them against VDD and 21 against VSS) lie in one region of about 22 x 20 um, x 38 to 60 um
and y 30 to 50 um, among 1,572 cells (1,158 synthesized cells and 281 of ``u_intake``, 53% of the
area) in the routed pipe. Round 1 put 10 new repair buffers there: two BUFx16f that each drive 18
scan-enable pins (``wire10986``, ``wire11003``), two BUFx16f with 39 and 23 loads and six BUFx3 with
one load each. Before ``8d48df9`` those SE nets were held constant in the flow and were buffered
only for wire length; now the ECO's repair on the routed wires sizes drivers for their slew, in the
densest part of the pipe, and the incremental route cannot clear the region. Round 2 added 191 hold
buffers and routed worse. With 181 violations left after round 1 and round 2 at 1,060 after 13 of
its 20 passes, the pipe would not have ended clean, so the run was stopped.

The electrical mend stands (the flow must see the scan-enable nets), but the repair must not fall on
the routed pipe. Next, to be built and judged at the route stage before another clean run: repair
the scan-enable nets before detailed routing, on the global routes or at placement with a margin
that covers their longer routed wires (the routed pipe read 99 SE pins over 320 ps where the route
stage's repair had left none over its 256 ps target), so that the ECO finds them within the limit;
or keep ``scan_en`` constant in the flow, as r46's pipe (which passed ``electrical``) was built, and
give the ECO's last round a step of its own for the few SE pins over the limit on its extraction,
as its clock steps do for clock pins (r48's top had one such pin).

Nothing of r51 was signed off. The top was synthesized and waits for the pipe's views.
``signoff run --only rtl`` needs the top's final layout, so the ``rtl`` mend is not yet judged on this
RTL's synthesis; the electrical mend is not judged either.

Also run at ``8d48df9``
-----------------------

* ``.ci/run`` on a clean clone with an empty HOME: passed in 542 s. The bench (13 of 13 items at the
  pipe, 14 of 14 at the top), coverage and mutants pass on the changed RTL; the top's mutant draw
  left the same six survivors as before (README, Open).
* ``make rev-b-function`` (in a folder of its own): revision B's patches apply to the changed RTL, and
  the vote pipeline bench, the top and pipe bench runs and revision A's runs on revision B end as
  expected.

How to go on
------------

r51 is not to be continued: its pipe's ECO database carries the violations above. From an empty
folder a make signoff of the current flow takes longer than one session: the pipe alone had not
ended 4 h 19 min after the start (r46's pipe took 3 h 36 min).
