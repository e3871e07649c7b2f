r35: one ``make signoff`` from a clean clone, and the two misses that it found
==============================================================================

r35 is the first ``make signoff`` run end to end: a clean clone of ``9fb6579`` in a new folder, with
an empty build folder, on the machine of r34::

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -k -j4 SIGNOFF_CORES=6 signoff        # 23:24 to 03:15 UTC (3 h 51 min), exit 2

``9fb6579`` is r34's flow with ``make signoff`` split into a target for each sign-off run and own
check, so that ``make -j`` runs them side by side (the layout stages and their settings are r34's).
Every stage ran by ``make``: both levels, revision B of both, the four sign-off runs, the own checks
and ``make handoff``. It did not give SIGNOFF PASS: the pipe failed ``electrical`` and the top
``clocks``, each by a few picoseconds, on layouts that differ from r34's. ``9fb6579`` is therefore not
released, and no v1.0 tag was made.

Pipe
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - placed
     - +40.5 / 0.0
     - -14.6 (before hold repair)
     - as r34, but three cells (``_46882_``, ``_48298_`` and one flop) placed mirrored
   * - tree, after repair
     - +2.9 / 0.0
     - +7.8
     - as r34
   * - global route, after repair
     - -41.9 / -130.1
     - -9.7
     - no overflow (r34: -53.6 / -159.9, hold +7.3)
   * - detailed route
     - -61.3 / -188.0 (extracted)
     - -15.3
     - 0 violations, 16 min 47 s at 8 threads (r34: -87.3)
   * - ECO round 1 (302 cells), full route
     - -69.9 / -206.1
     - -16.9
     - 0 violations
   * - ECO round 2 (125 cells), full route
     - +1.3 / 0.0
     - +7.8
     - 0 violations
   * - ECO round 3 (11 cells), full route; finish
     - +3.8 / 0.0
     - +9.6
     - 0 violations; 0 unplaced cells, 0 open supply pins

Placement differed from r34's in three cells' orientation, with the same inputs, thread count and
machine, and the route differed from there on; the cause was not found. Routed skew
(``flow/skew.tcl``): 82.4 ps at SS (289.5 to 372.0 ps, mean 311.6), 63.1 ps at FF.

``signoff run signoff/ccs_pipe.toml --record -j 6``::

    SIGNOFF FAIL ccs_pipe (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    fail slew/func/FF: 8 pins over; worst _51986_/B1 0.3264 ns (at most 0.32), _49549_/B1 0.3261 ns

Slack passed (setup +3.8 ps, hold +9.6 ps), as did drc, lvs, clocks and the rest. The same pins read
0.3070 ns at TT, and the worst at SS was 0.3107 ns on another pin, so these nets are longer in wire
than in drive. The pipe's ECO rounds repair design rules without a margin (the top's use 20%), and r34's
pipe had passed with its worst pin at 0.3181 ns at SS. ``lock`` is not applicable because the clean
clone has no lock folder beside it; ``signoff lock`` in the project's own checkout passes.

Fix, tried on r35's pipe: a fourth ECO round with ``DRV_MARGIN=20`` on r35's ``8_eco3.odb`` (at 4
threads, in a scratch folder, by the stage's own commands) added or resized 47 cells, routed with 0
violations and read +2.5 ps setup and +8.8 ps hold; ``signoff run --only electrical,slack`` on its
finish passed both (worst slew 0.2847 ns at FF, 0.2791 ns at SS). The pipe's ECO stage now repairs
with the 20% margin in every round (``a1911b6``).

Revision B's pipe on r35: ``make final-b-pipe`` routed with 0 violations; its sign-off failed on the
same 8 pins (electrical) and passed ``frozen`` and ``equiv``::

    SIGNOFF FAIL ccs_pipe_b (not signed off): 27 passed; failed: electrical

Top
---

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placed
     - -51.3 / -70.8
     - -30.9 (before hold repair)
   * - tree, after repair
     - -10.5 / -35.8
     - +1.7
   * - global route, after repair (no overflow)
     - -30.1 / -60.7
     - +0.6
   * - detailed route (0 violations), extracted at the ECO's start
     - -45.2 / -74.6
     - -15.1
   * - ECO round 1 (200 cells), incremental route, 0 violations
     - +12.4 / 0.0
     - -4.6
   * - ECO round 2 (55 cells), incremental route, 0 violations; finish
     - +12.2 / 0.0
     - +4.5

Routed skew: clk 161.7 ps at SS (444.1 to 605.8 ps, mean 488.6), 116.9 ps at FF; axi_clk 19.7 ps.

``signoff run signoff/ccs_top.toml --record -j 6`` (02:19 to about 03:00 UTC)::

    SIGNOFF FAIL ccs_top (not signed off): 26 passed; failed: clocks, levels
    fail slew/func/TT: 61.289 ps (at most 60), u_snapshot.port_wdata[41]_reg/CLK; 3 of 5331 pins over
    fail ccs_pipe: build/signoff/ccs_pipe/report.json says FAIL

Slack passed (setup +12.2 ps, hold +4.5 ps), as did electrical, drc, lvs, ir, routing and mutants;
``levels`` fails only because the pipe's run failed. The leaf ``clknet_3_5__leaf_u_snapshot.writer_clk``
reads 64.7 ps at SS, 61.3 ps at TT and 60.6 ps at FF in sign-off: where the wire gives most of the
slew, the slow corner reads barely more than the typical one. The ECO stage sizes up leaf drivers over
``CLOCK_SLEW_SS_PS`` at SS, which was 70 ps on the reasoning that the buffers' own slew at SS is 1.45
times that at TT; this leaf passed that test.

Fix, tried on r35's top: a third ECO round with ``CLOCK_SLEW_SS_PS=55`` on r35's ``8_eco2.odb`` sized
up five leaf drivers, among them ``clkbuf_3_5__f_u_snapshot.writer_clk`` (64.7 ps), and 79 cells in
all (4 threads, in a scratch folder, by the stage's own commands); its incremental route stopped with
DRT-1231 on ``u_merge.update_entry[30]_reg/SE``, and the full route that the stage's recipe then runs
(8 threads) left 0 violations at +10.0 ps setup and +4.4 ps hold. ``signoff run --only
clocks,slack,electrical`` on its finish passed all three: clock slew 53.0 ps at TT on the same pin
(against 60), setup +8.3 ps, hold +4.4 ps. The top's threshold is now 55 ps (``9a1b19e``).

Revision B's top: ``make final-b-top`` on r35's top (12 spare gates and one spare flop rewired, 0
violations after its detailed route). Its sign-off::

    SIGNOFF FAIL ccs_top_b (not signed off): 26 passed; failed: slack, clocks, levels
    fail setup/func/SS: -0.000291 ns (at least 0), u_regfile.pipe_pending_q[0]_reg/QN to _27195_/ENA

``frozen``, ``equiv`` and ``rtl`` pass, and ``clocks`` fails on revision A's leaf. The setup miss runs
through ``_05824_``, the snapshot start term that revision B's edit taps with
``spare_status_2_nand2x1``: in revision B that net has 6 pins and 48.5 um of wire against 5 pins and
30.7 um in revision A. r35's revision A had 12.2 ps on its worst path and r34's 17.6 ps, where r34's
revision B passed with +10.2 ps; revision A needs setup margin on the nets that revision B taps, which
the flow does not yet give.

Own checks and hand-off
-----------------------

``make signoff-summary`` in the clean clone after the run::

    signoff ccs_pipe       FAIL             setup_slack_ns=0.003795 hold_slack_ns=0.00964 ...
    signoff ccs_top        FAIL             setup_slack_ns=0.012172 hold_slack_ns=0.004504 ...
    signoff ccs_pipe_b     FAIL             setup_slack_ns=0.003795 hold_slack_ns=0.00964 ...
    signoff ccs_top_b      FAIL             setup_slack_ns=-0.000291 hold_slack_ns=0.004504 ...
    slvt both              PASS             11.67%
    spares both            PASS             3.20%
    power_ratio ccs_pipe   FAIL, pending    22.48% idle standard-cell power above 15% of full load
    power_ratio ccs_pipe_SS FAIL, pending    25.24% idle standard-cell power above 15% of full load
    power_ratio ccs_pipe_FF FAIL, pending    22.30% idle standard-cell power above 15% of full load
    port_skew ccs_pipe     PASS             311.6ps
    port_skew ccs_top      PASS             26.1ps
    fourstate ccs_top      PASS             -
    scan_shift ccs_pipe    PASS             10
    scan_shift ccs_top     PASS             9
    flat_timing both       FAIL, pending    -6.4ps 5 of 6 runs failed: func SS -6.4ps, func FF -2.6ps, ...
    handoff                PASS             44 files in build/handoff/rev_a and rev_b

Each ``signoff run --record`` wrote its figures to the clean clone's own ``runs/signoff.csv``; they
were not taken into the project's, because no configuration of r35 passed.

.. list-table::
   :header-rows: 1

   * - Check (``make signoff``)
     - Result
   * - fourstate, port_skew (pipe 311.6 ps mean, top 26.1 ps), scan shift (10 and 9 chains), slvt
       (11.67%), spares (3.20%)
     - PASS
   * - power_ratio
     - FAIL, pending: 22.48% TT, 25.24% SS, 22.30% FF (r34: 22.56%, 25.31%, 22.40%)
   * - flat_timing (the check at ``9fb6579``)
     - FAIL, pending: 5 of 6 runs; function SS hold -6.4 ps, FF hold -2.6 ps; the three shift runs on
       52,802 unconstrained endpoints
   * - handoff
     - PASS: 44 files in ``build/handoff/rev_a`` and ``rev_b``

The flat timing check was corrected while r35 ran (``0b59d9e``): its shift runs hold the scan flops'
SE pins at 1 instead of the ``scan_en`` port, because OpenSTA passes no rising edge through a clock
gate whose SE pin is held at 1. Run at ``0b59d9e`` on r35's netlists and SPEF (4 threads, reports in a
scratch folder), 2 of 6 runs fail::

    CHECK FAIL flat_timing -6.4ps 2 of 6 runs failed: func SS -6.4ps, func FF -2.6ps

The shift runs pass at SS (+6.6 ps), TT (+4.9 ps) and FF (+0.7 ps) with 0 unconstrained endpoints
(42,103 flops held, 676 gates left free). Both function misses are paths from the top's input ports:
``time_base[11]`` into ``time_base_q[11]_reg`` (hold at SS) and ``desc0_*`` into ``u_pipe0``'s intake
registers (46 endpoints, hold at FF). In a flat session the SDC's port budgets count from the register
nearest the mean arrival of every register, which the pipes' 36,772 registers pull into a pipe
(``u_pipe3/u_vote.u_hash.key[45]_reg`` at FF), while the top's own sign-off, which sees the pipes as
Liberty cells, counts from a register of the top; the top's sign-off passes these paths. On r34's
layouts the same check gave 3 of 6 (function SS setup -16.2 ps on ``scan_in[1]``, hold -5.2 ps on
``time_base[11]``; function and shift FF hold -0.8 ps on ``u_pipe0/cfg_rdata[4]_reg``).

What r35 leaves
---------------

* The pipe's and the top's two fixes (``a1911b6`` and the top's threshold) change the ECO stage of
  both levels, so the next ``make signoff`` from a clean clone rebuilds both from their ECO stages.
* Placement and routing do not repeat from one build to the next on this machine at the committed
  thread counts, so each clean build's ECO rounds start from another route; the margins above are
  there for that.
* The configuration of record stays r34's (all four configurations SIGNOFF PASS), which was built by
  ``make`` targets and the top's ECO recipe commands, not by one ``make signoff``.

Trials on r35's layouts after the run
-------------------------------------

Two more changes were tried on r35's routed databases in a scratch copy of its build folder, each by
the stage's own commands:

* **Revision B's top, the start term's spare** (``45c3651``). r35's revision B missed setup by 0.3 ps
  on a clock gate's enable through ``_05824_`` (the start term), which the ECO's NAND2 of start and
  the top-space decode loaded with a spare from the status cluster 31 um away (17.8 um of added
  wire). The NAND2 is now the spare nearest start's driver, from every spare: on r35's top that is
  ``spare_grid49_nand2x1``, 4.4 um from the driver. ``make final-b-top`` and
  ``make signoff-ccs_top_b`` on r35's revision A (12 spare gates and one spare flop, 27 nets
  touched, 0 router violations)::

      SIGNOFF FAIL ccs_top_b (not signed off): 27 passed; failed: clocks, levels; ...
      setup_slack_ns=0.011562 hold_slack_ns=0.004504

  slack, electrical, frozen, goals (cells added, removed, resized and moved 0) and lvs pass; setup is
  +11.6 ps against revision A's +12.2 ps, so the edit no longer sets the worst path. clocks and levels
  fail as revision A's (r35's top clock slew of 61.3 ps at TT, and the pipe's verdict).
* **Flat timing with the top's port budget references** (``d41170d``). The check now loads the top as
  its sign-off does in a session of its own, takes the registers that ``at_mean_arrival`` chose there
  (for example ``u_snapshot.shadow_entry[837]_reg/CLK`` for clk at SS and ``irq_reg/CLK`` for axi_clk)
  and reads the SDC with those as reference pins. On r35's netlists and SPEF (4 threads)::

      CHECK FAIL flat_timing -9.6ps 2 of 6 runs failed: func FF -5.0ps, shift FF -9.6ps

  function SS passes (+6.6 ps; it failed by -6.4 ps on ``time_base[11]`` with pipe registers as the
  reference), TT and the shift runs at SS and TT pass. Both misses are hold at FF on ``desc0_*`` into
  ``u_pipe0``'s intake registers (78 and 166 endpoints); the other pipes' descriptor inputs pass
  (``u_pipe1`` +6.3 ps, ``u_pipe3`` +1.0 ps in shift at FF). On the worst path the top's reference
  register is clocked at 271.6 ps and ``u_pipe0/u_intake.g_slot[1].queue[0]_reg``, behind its slot's
  clock gate, at 351.5 ps; the descriptor crosses the top's input buffer and five hold buffers in the
  pipe, and arrives 5.0 ps early. The top's sign-off, which times these inputs against the pipe's
  Liberty view, passes them.
