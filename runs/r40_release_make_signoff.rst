r40: make signoff from a clean clone of 48a54e4, stopped in the pipe's third ECO round
=======================================================================================

r40 is the fourth ``make signoff`` end to end for release 1.0, from a clean clone of ``48a54e4`` (the
flow of r38 as one commit: ``95481bd``'s ECO script, ``bf1206c``'s flat timing check) with an empty
build folder, with nothing else running beside it at the start::

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -k -j4 SIGNOFF_CORES=6 signoff        # 14:51:02 to 16:11:09 UTC, exit 2

Result
------

The pipe's third ECO round stopped with a segmentation fault inside ``repair_timing``, and ``make -k``
then had nothing left to build: no level reached sign-off, and the top was not started.

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _59748_/Y
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)
    make: *** [flow/backend.mk:229: build/ccs_pipe/8_eco3.odb] Error 1

The layout differs from r38's
-----------------------------

Synthesis, placement and scan stitching gave r38's databases byte for byte (``5_place.odb`` and
``6_scan.odb`` have the same MD5 in both runs). ``7_cts.odb`` does not: the clock-tree stage's log
equals r38's line for line up to its last detailed placement, where ``optimize_mirroring`` mirrored
19,445 instances (r38: 19,438) from the same HPWL before (363,324.5 um), and the runs part from there.
In a probe, ``optimize_mirroring`` on ``6_scan.odb`` loaded afresh gave the same count at 4 threads
twice and at 1 thread twice (17,427), so the difference comes from the state of the clock-tree
session, not from the thread count; it was not traced further.

.. list-table::
   :header-rows: 1

   * - Pipe stage (flow's figures)
     - r40 setup WNS at SS (ps)
     - r40 hold WNS at FF (ps)
     - r38 setup / hold (ps)
   * - global route (resistance-aware)
     - -58.5
     - +6.2
     - -61.5 / +6.3
   * - global route after repair
     - -2.2
     - +3.7
     - -4.6 / +3.7
   * - detailed route, extracted
     - -34.0
     - +1.3
     - -61.1 / +1.1
   * - ECO round 1 (360 cells, 11,289 nets rerouted)
     - -134.8
     - -31.9
     - -16.7 / +4.5
   * - ECO round 2 (119 cells; one DRT-1231 retry)
     - -24.5
     - +9.3
     - +5.4 / +7.6
   * - ECO round 3
     - segmentation fault in the repair
     -
     - +13.2 / +7.6

After round 1 the worst path was the I1 compare, ``u_intake.queue_low[7]_reg`` to
``u_intake.valid1_reg``, through ``_59748_`` (NOR2x2, 179.9 ps on its rerouted net), the same driver
that the crashing round named.

Fix
---

Run again on r40's ``8_eco2.odb`` at 8 threads with the recipe's settings, the repair session crashed
the same way (exit 139); with ``-skip_buffer_removal`` it ended (38 cells added or resized). ``255aebb``
makes the recipe run a round's repair once more without buffer removal when the session is stopped by
a signal, and keeps the first log as ``NAME_signal.log``. The run was not resumed.

Release
-------

r40 was the fourth miss of one clean ``make signoff`` with SIGNOFF PASS everywhere (r35, r36, r38,
r40). The databases of r38 stay the best routed databases: after r40 stopped, revision B's top of r38
was signed off again in a run of its own on r38's build folder (``signoff run signoff/ccs_top_b.toml
--record -j 8``, own output folder, 16:18:59 to 16:51:12 UTC): **SIGNOFF PASS**, 29 checks (drc, lvs,
mutants, frozen, equiv, slack among them; setup +17.0 ps, hold +0.7 ps), so each of r38's four
configurations has passed its sign-off.
