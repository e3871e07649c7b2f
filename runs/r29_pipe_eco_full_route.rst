r29: the pipe's ECO stage routed in full
========================================

r29 is r25's routed pipe (copied from r26 with its stamps) taken through ``make final-pipe views-pipe
skew-pipe``. The ECO stage had stopped on r25's layout in r26, in the third pass of its incremental
detailed route, with DRT-1231 on scan-in pins of registers that the ECO had not touched.

Cause and fix
-------------

The first try of r29, with the committed stage and an in-session fallback, stopped on the same pin::

    [INFO DRT-0199]   Number of violations = 3244.
    [ERROR DRT-1231] Pin band_rates\[96\]_reg/SI does not have access point

The register's neighbourhood is the same in the routed pipe and after the ECO's placement (no new cell
within 2 um), so the pin is not blocked by the ECO's cells. A second ``detailed_route`` in the same
session, with every signal wire dropped, stalled at exactly 3,244 violations for 17 passes, so the
router kept state from the failed call. Its database was kept aside and not used.

The stage was changed in three steps (``2794ab6``, ``1f220d7``, ``6cb0ea4``):

* the repair and the detailed route run in sessions of their own (``flow/eco.tcl``,
  ``flow/eco_route.tcl``); the pipe routes every net again on the kept global routes
  (``ECO_ROUTE_ccs_pipe = full``), the top routes the dropped nets and falls back to a full route
  after DRT-1231;
* a round after a full route builds its global routes again, and a failed repair session stops make;
* the setup repair falls back to sizing up and threshold swaps where a net's global route gives no
  tree. The second round stopped twice with
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_59830_/Y' and net '_27890_'``,
  with the stored and with rebuilt global routes. A trial without buffering, pin swaps, buffer
  removal and sizing down repaired the same four endpoints (+11.0 ps on its estimate).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells added or resized
     - Detailed route
   * - routed (r25)
     - -56.6 / -218.6
     - -4.5
     - -
     - 0 violations
   * - ECO round 1, full route
     - -10.4 / -28.2
     - -0.3
     - 337
     - 8 passes, 34 min, 0 violations
   * - ECO round 2, full route
     - +5.6 / 0.0
     - +6.9
     - 80
     - 8 passes, 32 min, 0 violations

Routed clock skew at SS is 74.2 ps (insertion 288.4 to 362.6 ps). Its sign-off run is recorded in
``runs/signoff.csv`` and summarised in the README.

Reproducibility
---------------

The stages up to the route are r25's. The flow at ``ddb555e`` run on r29's scan database repeats r25's
tree byte for byte and its repair log, and its final detailed placement mirrors 19,449 cells against
19,452, so the committed flow gives the same pipe up to three mirrored cells. The stamps of scan, tree,
route, placement and ECO were rewritten for the changes since r25 that leave the pipe unchanged (the
top's tree, scan and spare settings, the ECO's hold margin that the pipe leaves empty, the fallbacks of
the second round, which the first round did not reach).
