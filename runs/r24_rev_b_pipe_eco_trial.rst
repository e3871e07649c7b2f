r24: revision B's vote change as a metal-only ECO on the routed pipe of r23
===========================================================================

Revision B's RTL is revision A's with ``eco/rtl.patch`` applied (``make rev-b-rtl``). This run tries
the pipe's ECO script, ``flow/eco_b_pipe.tcl``, on the routed pipe of r23 (``6_final.odb``, revision A
before its timing ECO) and judges the result with ``signoff/ccs_pipe_b.toml``. The top's revision B
ECO is not written yet.

The edit
--------

Revision B replaces ``count_within`` by ``count_within | vote_stale`` in the V4 vote logic. The
script finds the decrement's AND3 (``_44284_``), the replace AOI21 (``_69829_``) and the NOR2 that
drives ``vote_stale`` by their synthesized names, checks that the AND3 and the AOI21 share the two
terms of ``~count_within``, that one of them has exactly these two loads, and that the NOR2 takes the
AOI21's miss term, and stops otherwise. It then ANDs that term with the age term (the NOR2's other
input, the NAND of resident and age 15) by two free spare NAND2, the second as an inverter, and moves
both loads to the result. The age term is used instead of ``vote_stale`` itself, which arrives
67.7 ps later (design review RB1). Only the touched nets lose their wires before the incremental
global route and the detailed route::

    eco_b: ~count_within term _14852_, age term _38506_, loads _44284_/B and _69829_/A1
    eco_b: spares spare_grid148_nand2x1 at 5.9 um and spare_grid158_nand2x1 at 6.8 um
    eco_b: 6 nets routed again
    eco_b: detailed route left 0 violations

The detailed route took 33 minutes at 4 threads for the whole pipe, most of it in pin access.

Results
-------

Timing on the extracted revision B layout, at SS and FF: the paths through the new gates have
+16.4 ps of setup (``offer_count[12]_reg`` to ``offer_tag[13]_reg``) and +114.6 ps of hold. The
block's worst slacks are revision A's (-55.7 ps setup, -3.2 ps hold), unchanged.

``signoff run signoff/ccs_pipe_b.toml --only equiv,rtl,frozen,goals`` with revision B's RTL, its
synthesis by ``flow/synth.tcl`` and the ECO's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv
     - pass: 214 outputs, 8,988 registers and 884 macro inputs proved equal to revision B's
       synthesized netlist
   * - rtl
     - pass: 214 outputs, 8,993 registers and 884 macro inputs proved equal to revision B's RTL
   * - frozen
     - pass: placement, base layers, clock tree, pins, outline and ports unchanged from revision A
   * - goals
     - cells added, removed, resized and moved 0; nets rerouted 6 (at most 20). The run's other
       goals (bench figures, die area) report as not measured, because ``--only`` left their checks
       out, so the partial verdict is SIGNOFF FAIL.

The other checks of revision B (timing, routing, DRC, LVS) were not run here. Revision A's own
misses would fail them too, so they are left to the signed-off revision A.

Also found
----------

Only 16 spare gates of the ECO's kinds stand within 10 um of the three gates that change, against
30 (design review RB2), because the ECO cluster was anchored on the cells of ``vote_stale`` while
``vote_replace`` was gone from the placed pipe. The next pipe build keeps both nets (``dont_touch``
before global placement), which puts the cluster's centre 6.5 um from the changed gates in a trial
global placement.
