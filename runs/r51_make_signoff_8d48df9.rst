r51: make signoff of 8d48df9, in the pipe's ECO at the stop
===========================================================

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
       one buffer later), 684 nets and 7,588 neighbours
     - running at the stop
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

Nothing of r51 was signed off at the stop. The top was synthesized and waits for the pipe's views.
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

If the build folder survives, ``make -k -j4 SIGNOFF_CORES=6 signoff`` in the same clone at
``8d48df9`` goes on from the stages that ended; later commits that change only documents leave its
stages as they are. From an empty folder the run takes longer than one session: the pipe alone had
not ended 3 h 45 min after the start.
