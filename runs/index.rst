Run table
=========

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and the
specification's uncertainty. Before the clock tree, clocks are ideal and hold is shown before any
hold repair. Areas are standard-cell area from the floorplan stage. A dash means the stage did not
produce the figure. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and input
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_pipe_first_pass.rst>`_
     - ccs_pipe, first RTL (serial CRC)
     - placement
     - -1639.8
     - -123313.8
     - -13.7
     - -
     - -
     - 6,739.7
   * - `r02 <r02_pipe_placed.rst>`_
     - ccs_pipe, lint-clean RTL, K n/a
     - placement
     - +32.9
     - 0
     - -14.8
     - -
     - -
     - 6,751.1
   * - `r03 <r03_top_placed_k16.rst>`_
     - ccs_top, K = 16, views of r02
     - placement
     - -10.9
     - -25.3
     - -14.3
     - -
     - -
     - 5,051.1
   * - `r04 <r04_scan_flop_sizing.rst>`_
     - ccs_pipe, ten chains, SDFH barred from sizing
     - placement
     - -11.9
     - -11.9
     - -14.8
     - -
     - -
     - 6,717.9
   * - `r04 <r04_scan_flop_sizing.rst>`_
     - ccs_pipe, one-hot threshold read, SDFH sizing free
     - placement
     - +16.9
     - 0
     - -10.6
     - -
     - -
     - 6,528.2
   * - `r05 <r05_top_placed_k8.rst>`_
     - ccs_top, K = 8, views of r04
     - placement
     - +7.1
     - 0
     - -13.2
     - -
     - -
     - 3,104.6
   * - `r10 <r10_placed_f8074d1.rst>`_
     - ccs_pipe, commit f8074d1
     - placement
     - +87.8
     - 0
     - -9.9
     - -
     - -
     - 6,505.9
   * - `r10 <r10_placed_f8074d1.rst>`_
     - ccs_top, commit f8074d1, K = 8
     - placement
     - +3.5
     - 0
     - -12.4
     - -
     - -
     - 3,104.6
   * - `r06 <r06_pipe_clock_tree_trials.rst>`_
     - ccs_pipe of r04 (18:12 database), trial trees
     - clock tree
     - -165.4
     - -4370.6
     - +3.6
     - -
     - -
     - -
   * - `r06 <r06_pipe_clock_tree_trials.rst>`_
     - same, trial global route
     - global route
     - -253.5
     - -7493.5
     - -8.0
     - 0
     - -
     - -
   * - `r12 <r12_registered_gate_enables.rst>`_
     - ccs_pipe of r09 RTL, stock tree under whole gates
     - clock tree
     - -163.3
     - -791.4
     - +5.9
     - -
     - -
     - -
   * - `r12 <r12_registered_gate_enables.rst>`_
     - ccs_pipe, registered gate enables (b4ea994)
     - clock tree
     - +3.9
     - 0
     - +6.4
     - -
     - -
     - 6,519.5
   * - `r13 <r13_routes_b4ea994.rst>`_
     - ccs_pipe of r12, global route after repair
     - global route
     - -114.0
     - -1013.4
     - -8.0
     - 0
     - 12,759 after 4 passes
     - -
   * - `r13 <r13_routes_b4ea994.rst>`_
     - ccs_top of b4ea994, tree against the pipe's clock-tree views
     - clock tree
     - -329.5
     - -2228.0
     - -16.5
     - -
     - -
     - -
   * - `r16 <r16_first_routed_levels.rst>`_
     - ccs_pipe of r12, capped detailed route (13 passes), sign-off timing
     - GDS, signoff run
     - -185.0
     - -4317
     - -12.3
     - 0
     - 2,812 router, 136 deck
     - 7,416.3
   * - `r16 <r16_first_routed_levels.rst>`_
     - ccs_top of b4ea994, tree against the pipe's clock-tree views, no repair at global route, sign-off timing with the routed pipe's views
     - GDS, signoff run stopped in DRC
     - -168.3
     - -1941
     - -189.6
     - 0
     - 2 router
     - -
   * - `r17 <r17_routed_timing_and_top_tree.rst>`_
     - ccs_top of r16, whole sign-off run with the routed pipe's views timed on its wires
     - signoff run (SIGNOFF FAIL)
     - -67.8
     - -784
     - -140.3
     - 0
     - 2 router, 116 deck (inside pipes 0 and 3)
     - 3,971.8
   * - `r17 <r17_routed_timing_and_top_tree.rst>`_
     - ccs_top of r16's placement, tree kept in the band, against the routed pipe's corrected views
     - global route, no repair
     - -47.6
     - -
     - -12.6
     - 0
     - -
     - -
   * - `r17 <r17_routed_timing_and_top_tree.rst>`_
     - ccs_pipe, global routes of r16's pipe_sg (no trees under small gates), detailed route stopped in pass 3
     - detailed route, 3 passes
     - -52.6 (global route)
     - -
     - -47.7 (global route)
     - 0
     - 17,817 router after pass 2
     - -
   * - `r19 <r19_pipe_routed_clean.rst>`_
     - ccs_pipe of b4ea994 rebuilt by make at 708f280 (4.32 um M5 straps, no trees under gates of at most 24 registers), whole sign-off run
     - GDS, signoff run (SIGNOFF FAIL: slack, clocks, electrical open)
     - -138.0
     - -1691
     - -75.7
     - 0
     - 0 router after 14 passes; routing, drc and lvs pass
     - 7,347.9

   * - `r23 <r23_threshold_array_blocks.rst>`_
     - ccs_pipe of b4ea994 by make at b625576: threshold array laid out by entry, RC calibrated at global route
     - GDS, signoff run (SIGNOFF OPEN: slack, clocks, electrical open)
     - -55.7
     - -158
     - -3.2
     - 0
     - 0 router after 7 passes; routing, drc and lvs pass
     - 7,255.9

   * - `r24 <r24_rev_b_pipe_eco_trial.rst>`_
     - ccs_pipe revision B: two spare NAND2 rewired on the routed pipe of r23
     - routed ECO; signoff equiv, rtl, frozen and goals
     - -55.7 (A's)
     - -
     - -3.2 (A's)
     - 0
     - 0 router; 0 cells added, moved or resized, 6 nets rerouted
     - 7,255.9

   * - `r25 <r25_pipe_kept_nets.rst>`_
     - ccs_pipe of b4ea994 by make at af3d89d: r23's flow with revision B's nets kept and the macro leaves sized
     - routed, finish by hand
     - -56.6
     - -219
     - -4.5
     - 0
     - 0 router after 8 passes
     - -

   * - `r26 <r26_pipe_eco_two_rounds.rst>`_
     - ccs_pipe: r25's route with the ECO stage of 59327c8 (two rounds, macro leaves, free sites, retries)
     - first ECO round stopped in its detailed route (DRT-1231 on a scan-in pin, four attempts)
     - -56.6 (routed, before the ECO)
     - -219
     - -4.5
     - -
     - -
     - -

   * - `r27 <r27_rev_b_top_eco_trial.rst>`_
     - ccs_top revision B: 12 spare gates and one spare flop rewired on a copy of r23's top with its tree
     - logical edit without routing; proved equal to revision B's synthesis
     - -82.4 (estimate, pipes untimed; A's)
     - -1,600.1 (A's)
     - -98.5 (A's)
     - -
     - -
     - -

   * - `r28 <r28_top_strip_drops.rst>`_
     - ccs_top routed by make at 0f96092 around the routed pipe of r23 (before its ECO), ECO rounds of 59327c8 by hand: sinks below the band fed strip by strip
     - routed, two ECO rounds, finished
     - -21.1 (flow's extraction; -35.6 before the ECO)
     - -29.8
     - +4.6
     - 0
     - 0 router after 8 passes and after each ECO round
     - -
   * - `r29 <r29_pipe_eco_full_route.rst>`_
     - ccs_pipe, r25's route, ECO stage of 6cb0ea4 by make (two rounds, each a full route on the kept global routes)
     - routed, two ECO rounds, finished, views
     - +5.6 (flow's extraction; -56.6 before the ECO)
     - 0.0
     - +6.9
     - 0
     - 0 router after each ECO round
     - -
   * - `r30 <r30_top_cluster_fixes.rst>`_
     - ccs_top by make at ddb555e around r28's pipe: strip clusters by distance, chain ends on port nets, spare flops on port nets, hold repair keeping setup
     - routed, two ECO rounds, finished
     - +5.4 (flow's extraction; -18.4 in sign-off on one input path)
     - 0.0
     - +4.7
     - 0
     - 0 router after its passes and after each ECO round
     - -

   * - `r31 <r31_rev_b_chain.rst>`_
     - revision B of both levels by make on r28's top and the pipe that it holds (r23 before its ECO)
     - both ECOs routed and finished, views and hand-off written; signoff without function, IR and DRC
     - -55.7 (pipe), -21.2 (top), flow's extraction; A's -55.7 and -21.1
     - -158.1 (pipe), -29.0 (top)
     - -3.2 (pipe), +4.6 (top)
     - -
     - 0 router after each ECO
     - -
   * - `r33 <r33_clean_rebuild.rst>`_
     - ccs_pipe by make at cf1df77 from an empty build folder (synthesis to GDS, views, skew)
     - routed, two ECO rounds, finished, views
     - +6.7 (flow's extraction; -82.8 before the ECO)
     - 0.0
     - +9.5
     - 0
     - 0 router after its passes and after each ECO round
     - -
   * - `r34 <r34_rebuild_top_eco_repairs.rst>`_
     - both levels by make from an empty build folder on a new machine; the pipe's third ECO round; the top's ECO with repairs after the route and its SDC read on extracted wires; revision B of both
     - all four configurations signed off (SIGNOFF PASS): ccs_pipe, ccs_top, ccs_pipe_b, ccs_top_b
     - pipe +8.6, top +17.6 (sign-off)
     - 0.0
     - pipe +9.5, top +4.4 (sign-off)
     - 0
     - 0 router after its passes and after each ECO round, both revisions
     - pipe 7,267.2, top 3,934.8 (sign-off)
   * - `r35 <r35_clean_make_signoff.rst>`_
     - both revisions of both levels, the own checks and the hand-off by one ``make -k -j4 signoff`` from a clean clone of 9fb6579, empty build folder
     - all four configurations SIGNOFF FAIL: pipe electrical (8 pins 326.4 ps at FF), top clocks (3 pins 61.3 ps at TT) and levels, revision B the same and the top's slack -0.3 ps; fixes tried on its layouts (a1911b6, 9a1b19e)
     - pipe +3.8, top +12.2 (sign-off)
     - 0.0
     - pipe +9.6, top +4.5 (sign-off)
     - 0
     - 0 router after its passes and after each ECO round, both revisions
     - pipe 7,270.8, top 3,927.2 (sign-off)
   * - `r36 <r36_release_make_signoff.rst>`_
     - both revisions of both levels, the own checks and the hand-off by one ``make -k -j4 signoff`` from a clean clone of 45c3651 (r35's three fixes), empty build folder
     - all four configurations SIGNOFF FAIL: pipe slack (-92.0 ps, the threshold read's broadcast after each full ECO route) and electrical (322.3 ps at FF), top electrical (330.8 ps at SS) and levels, revision B's top hold -2.0 ps on the new flag path; top clocks and slack pass
     - pipe -92.0, top +13.5 (sign-off)
     - -272.8 (pipe, flow)
     - pipe +5.3, top +2.8 (sign-off)
     - 0
     - 0 router after its passes and after each ECO round, both revisions
     - pipe 7,274.6, top 3,915.4 (sign-off)
   * - `r37 <r37_eco_estimate_trials.rst>`_
     - trials on r36's layouts in scratch folders: the ECO's repair estimates, resistance-aware global routes, the pipe routed and its ECO (T2), the top routed and its ECO (T3), and again with only small neighbours' nets rerouted (T4)
     - pipe: ECO round 1 of an incremental trial; top: ECO round 2; the cause of r36's misses found (the ECO timed its changed nets with no wire, EST-0027), fixes 7292e92, 50d9873, 9a8fbcc, 95481bd; T3's third round left slew up to 347.0 ps at SS, T4's none over 320 ps
     - pipe -29.2, top +10.6 (flow, T2 round 1, T4 round 3)
     - -82.9 (pipe, flow)
     - pipe -36.3 (a clock trunk rerouted as a neighbour), top +9.7 (flow, T4)
     - 0
     - 0 router after every route of both trials
     - -
   * - `r38 <r38_release_make_signoff.rst>`_
     - both revisions of both levels by ``make -k -j4 signoff`` from a clean clone of 9a8fbcc (r37's fixes), the top's flow/eco.tcl replaced by 95481bd's before its ECO stage
     - ccs_pipe, ccs_pipe_b and ccs_top SIGNOFF PASS; ccs_top_b stopped by the out-of-memory killer after 22 checks passed; flat timing and power fail (pending)
     - pipe +13.2, top +17.1 (sign-off)
     - 0.0
     - pipe +7.6, top +8.6 (sign-off)
     - 0
     - 0 router after its passes and after each ECO round, both levels
     - pipe 7,273.9, top 4,095.3 (sign-off)
   * - `r39 <r39_boundary_view_trials.rst>`_
     - probes and trials on r38's layouts in scratch folders: the pipe views' clock-to-output and input checks against flat timing; one more ECO round on r38's top with views limited to a slew at each input (T39) and with the SDC fixes of eb580a9 alone (T39b)
     - causes of r38's flat misses found (a view keeps the longest clock-to-output path; scan inputs timed across the die in function mode); T39 not adopted (-41.5 ps flat on a floor_count broadcast); T39b: flat timing 6 of 6 pass, the top's timing checks of signoff pass
     - top +16.9 (sign-off slack on T39b), flat +16.6 at SS
     - 0.0
     - top +9.5 (sign-off on T39b), flat +2.7
     - 0
     - 0 router after each trial round
     - -
   * - `r40 <r40_release_make_signoff.rst>`_
     - both revisions of both levels by ``make -k -j4 signoff`` from a clean clone of 48a54e4, empty build folder, nothing beside it; then ccs_top_b of r38 signed off on r38's build folder
     - stopped in the pipe's third ECO round (segmentation fault in repair_timing's buffer removal, 255aebb); the layout parted from r38's at the tree's optimize_mirroring; r38's ccs_top_b SIGNOFF PASS (29 checks)
     - pipe -24.5 (flow, round 2); r38's ccs_top_b +17.0 (sign-off)
     - -69.9 (pipe, flow)
     - pipe +9.3 (flow); r38's ccs_top_b +0.7 (sign-off)
     - 0
     - 0 router after rounds 1 and 2
     - -
   * - `r41 <r41_top_rebuild_eb580a9.rst>`_
     - the top rebuilt by ``make`` at 255aebb (the SDCs of eb580a9) around r38's pipe, from global placement; a trial, not a clean build
     - top routed with three ECO rounds; sign-off slack passes, electrical (scan inputs unbuffered, fixed in e212606) and clocks (80.1 ps at TT on a spare flop) fail; flat timing 5 of 6 pass, -12.0 ps on the reset into u_pipe3
     - top +19.8 (sign-off), flat -12.0 at SS
     - 0.0
     - top +2.8 (sign-off), flat +2.8
     - 0
     - 0 router after its passes and each ECO round
     - -
   * - `r42 <r42_release_make_signoff.rst>`_
     - both revisions of both levels by ``make -k -j4 signoff`` from a clean clone of dc54750, empty build folder, on a replaced machine; then one more ECO round on its top with a clock-leaf split (trial T42, not adopted)
     - ccs_pipe and ccs_pipe_b SIGNOFF PASS; ccs_top and ccs_top_b SIGNOFF FAIL on clocks alone (104.53 ps at TT on cfg_addr[39]_reg/CLK, a 125 um leaf mostly on M2); flat timing 5 of 6 (-11.9 ps, reset into u_pipe3); power 22.43%; T42 (a fourth ECO round splitting the leaf): 100.82 ps, not adopted; the rerouted leaf lies on M2 (125.7 um)
     - pipe +3.0, top +15.4 (sign-off), flat -11.9 at SS
     - 0.0
     - pipe +7.4, top +8.9 (sign-off)
     - 0
     - 0 router after each route and ECO round, both levels
     - pipe 7,283.6 (sign-off)
   * - `r43 <r43_top_clock_leaf_trials.rst>`_
     - the top's three ECO rounds again on r42's routed top (trial T43, scratch folder, ``make``'s ECO recipe), with the clock steps' nets routed on the clock layers (``a1f9d51``) and far clock pins given buffers of their own (``3ceabed``, ``7003a36``)
     - clock layers alone: the leaf on M6, its far pin 72.1 ps at SS after round 1 (stopped); with the far-pin buffers: two pins buffered, three rounds with 0 violations; partial sign-off (slack, electrical, clocks, corners, parasitics) passes, worst clock-pin slew 37.6 ps at TT (r42: 104.53)
     - top +15.2 (sign-off, partial)
     - 0.0
     - top +8.7 (sign-off, partial)
     - 0
     - 0 router after each ECO round
     - -
   * - `r45 <r45_reset_pin_buffer_trial.rst>`_
     - a fourth ECO round on trial T43's top with a BUFx4 at each pipe's ``rst_n`` pin (trial T45, scratch folder, not committed); flat timing on T43's top before and after
     - T43's top: flat timing 5 of 6 (-2.5 ps at SS on the reset into ``u_pipe3``); with the buffers: 6 of 6 pass (worst +6.4 ps), partial sign-off (slack, electrical, clocks, corners, parasitics) passes
     - top +16.1 (sign-off, partial), flat +6.4 at SS
     - 0.0
     - top +8.0 (sign-off, partial), flat +8.0
     - 0
     - 0 router after the round
     - -
   * - `r44 <r44_release_make_signoff.rst>`_
     - both revisions of both levels by ``make -k -j4 signoff`` from a clean clone of 7003a36, empty build folder; the same databases as r42 up to the top's ECO, and as T43's after it
     - ccs_pipe, ccs_pipe_b and ccs_top SIGNOFF PASS, ccs_top_b SIGNOFF PASS (29 checks, +16.3 / +6.2 ps); own checks pass but power (22.43%) and flat timing (5 of 6, -2.5 ps at SS)
     - pipe +3.0, top +15.2 (sign-off), flat -2.5 at SS
     - 0.0
     - pipe +7.4, top +8.7 (sign-off)
     - 0
     - 0 router after each route and ECO round, both levels
     - pipe 7,283.6, top 4,006.1 (sign-off)
   * - `r46 <r46_make_signoff_ae5ad3a.rst>`_
     - both levels by ``make -k -j4 signoff`` from a clean clone of ae5ad3a (the RTL with the two faults mended), empty build folder on a replaced machine; the clone pulled to c496273 before the top's stages; revision B's pipe edit by hand with 2c335f8; continued in its build folder at 871cf36 from the top's route; rounds 2 and 3 of the top's ECO run again twice as trials (pins of trunk nets buffered; then the clock-slew step in round 1 only, adopted in 70af724)
     - ccs_pipe SIGNOFF PASS (27 checks), ccs_pipe_b SIGNOFF PASS (28 checks); the top routed with 0 violations, its three ECO rounds did not converge (resized clock buffers, one ahead of 1,997 sinks, and slower rerouted clock cells); the first trial did not converge either; the second held setup at +19.3 ps and its partial sign-off failed on one port register's hold (-24.9 ps at SS) and on clock slew left by round 1 (78.4 ps at TT, 473 ps at SS on two drops); full ccs_top and ccs_top_b, flat timing, power and hand-off not run
     - pipe +24.5 (sign-off); top +3.8 routed, -40.4 after ECO round 3 (flow), second trial +19.3 (partial sign-off)
     - 0.0; top -1,765.4 after round 3 (flow), second trial 0.0
     - pipe +2.7 (sign-off); top -12.3 routed, -38.6 after round 3 (flow), second trial -24.9 at SS on one endpoint (partial sign-off)
     - 0
     - 0 router after each route and ECO round, both levels
     - pipe 7,270.3 (sign-off)
   * - `r47 <r47_make_signoff_871cf36.rst>`_
     - both levels by ``make -k -j4 signoff`` from a clean clone of 871cf36, empty build folder, at nice 10 beside r46
     - the pipe repeated r46's byte for byte (netlists and DEF); stopped during the top's placement, since its top would repeat r46's
     - pipe +24.5 after the ECO (flow)
     - 0.0
     - pipe +6.2 after the ECO (flow)
     - 0
     - 0 router after each pipe route and ECO round
     - -
   * - `r48 <r48_top_clock_steps.rst>`_
     - r46's routed top (ae5ad3a) judged by signoff before any ECO; the ECO's clock steps changed (8f548b6, 2083932, 4dc7c60) and round 1 tried by hand; r46's build folder carried on from the top's ECO, rounds 2 and 3 and the finish by hand with make's recipes, sign-off under make with -o on the top's databases
     - the top's ECO converged (round 3 changed nothing, 0 route violations); ccs_pipe and ccs_pipe_b SIGNOFF PASS again at 2083932; ccs_top's sign-off passed slack and clocks and failed rtl (u_snapshot.port_addr[7:1] in synthesis) and electrical (321 ps at FF on one scan-enable pin); own checks of the top pass (scan, port skew 17.2 ps, SLVT 10.46%, spares 3.20%), and flat timing passes 6 of 6 runs (+11.1 ps setup, +6.2 ps hold)
     - top +11.1 after ECO round 3 (flow), met in sign-off (slack 36 of 36)
     - 0.0
     - top +5.6 after round 3 (flow), met in sign-off
     - 0
     - 0 router after each ECO round
     - -
   * - `r49 <r49_make_signoff_4dc7c60.rst>`_
     - both levels by ``make -k -j4 signoff`` from a clean clone of 8f548b6, brought to 4dc7c60 before its ECO stages, at nice 10 beside r48
     - the pipe repeated r46's route and first ECO round byte for byte; stopped with the session in the pipe's second ECO round
     - -
     - -
     - -
     - 0
     - -
     - -
   * - `r50 <r50_make_signoff_eb06c1c.rst>`_
     - both levels by ``make -k -j4 signoff`` from a clean clone of eb06c1c (RTL 52ce8e2: row base without its always-zero bits; scan_en free in the flow's sessions with every path from it false), empty build folder on a replaced machine
     - stopped at the pipe's global placement on its own constraint check (9,113 SE pins unconstrained); a test net showed that repair_design leaves a case-analysis constant net unrepaired while report_check_types lists its slew
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r51 <r51_make_signoff_8d48df9.rst>`_
     - both levels by ``make -k -j4 signoff`` from a clean clone of 8d48df9 (scan_en's setup paths false in the flow, hold timed), empty build folder
     - the pipe routed with 0 violations; its ECO now buffers the scan-enable nets (99 SE pins over 320 ps on the routed pipe in the flow's reading) and round 1 left 181 route violations, all in one 22 x 20 um region of the intake where it had put BUFx16f scan-enable drivers; round 2's route stood at 1,060 after 13 of 20 passes and the run was stopped; nothing signed off
     - pipe -77.2 routed, -87.0 after ECO round 1 (flow)
     - pipe -227.4 routed, -203.5 after round 1 (flow)
     - pipe +3.8 routed, -18.8 after round 1 (flow)
     - 0
     - pipe 0 after the route, 181 after ECO round 1, 1,060 in round 2 (stopped)
     - -

The registered gate enables and the stock clock tree are recorded in `r12 <r12_registered_gate_enables.rst>`_,
and the routes of the frozen RTL in `r13 <r13_routes_b4ea994.rst>`_. The back-end trials are recorded in `r11 <r11_backend_trials.rst>`_: after the clock tree and repair the
pipe reads -87.3 ps and the top -53.8 ps of setup WNS at SS, both globally route with no overflow, and
no detailed route has finished.

Idle power with the clock trees is recorded in `r14 <r14_idle_power_clock_trees.rst>`_: 22.20% at TT
and 24.97% at SS for the whole block, against 15%.

The first runs of the ECO stage, on the trial top of r11, are recorded in `r15 <r15_eco_trial.rst>`_:
the incremental global route stopped with overflow, and the stage is not yet usable.

Function and power runs are recorded beside them: `r07 <r07_mutants.rst>`_ (mutant draws),
`r08 <r08_idle_power.rst>`_ (idle power ratio, first measurement) and `r09 <r09_idle_power_one_hot.rst>`_
(idle power after the one-hot threshold read).

The first routed levels are recorded in `r16 <r16_first_routed_levels.rst>`_: the pipe's detailed route,
capped after 13 passes, left 2,812 violations, 92% of them over the threshold array; the top routed to
2 violations; both were finished to GDS, the pipe's whole sign-off run gave SIGNOFF FAIL, and the
top's was stopped in its DRC at the end of the round. WNS, TNS and hold in
the r16 rows are signoff's (the flow's own extracted figures are in the record).

Routed timing on its wires, the top's whole sign-off run and the top's tree kept in the band are
recorded in `r17 <r17_routed_timing_and_top_tree.rst>`_: until commit ``96928b0`` the flow's routed
timing had no wire parasitics, so its r16 figures were too good; the top's run on the r16 layout gave
SIGNOFF FAIL with every DRC marker inside the pipes; the top's r16 tree had its root in a channel and
366 ps of skew at SS.

The seventh routability attempt on the threshold array is recorded in `r23 <r23_threshold_array_blocks.rst>`_:
each entry's gate and registers are laid out as one block, the entries' clock slew falls from 489.6 ps
to 26.7 ps (estimate), the detailed route ends clean after 7 passes, and signoff leaves three setup
endpoints at -55.7 ps, hold at -3.2 ps and 27 spare flops' clock pins at 93.7 ps open.

Revision B's vote change as a metal-only ECO on the routed pipe of r23 is recorded in
`r24 <r24_rev_b_pipe_eco_trial.rst>`_: the edited layout is proved equal to revision B's RTL, and
placement, base layers, clock tree, pins and outline are unchanged.

The pipe with revision B's nets kept through placement and the macros' clock leaves sized is recorded in
`r25 <r25_pipe_kept_nets.rst>`_: 52 spare gates stand within 10 um of the gates that revision B changes,
and its routed timing is r23's.

The pipe's ECO stage with two rounds on r25's route is recorded in `r26 <r26_pipe_eco_two_rounds.rst>`_:
its first round stopped four times in the detailed route on scan-in pins without access (DRT-1231), so
it gave no layout.

The top's tree fed strip by strip below the band is recorded in `r28 <r28_top_strip_drops.rst>`_: a
tree branch that crossed pipe 1 read 132.5 ps at global route against 40.1 ps on its estimate; with
the sinks below the band taken off the tree and fed from drop buffers, the top routes clean by
``make`` around the pipe's views, and its two ECO rounds end at -21.1 ps of setup with hold met.

Idle power by instance group on r28, and an RTL gating trial, are recorded in
`r32 <r32_idle_gating_trial.rst>`_: the top's candidate input registers and pipe read data were clocked in
every cycle, and in each pipe a register tree for the spare flops and valid bits took 1.0 of 4.1 mW
in idle. With the registers that idle does not need gated (``5d57f96``), the block's ratio is
projected at about 19.6% on r28's routed netlists, against 21.64% measured; no layout of that RTL has
been built, and the RTL is kept on the branch ``idle-gating``, not in main.

Revision B built by ``make`` on revision A's layouts is recorded in `r31 <r31_rev_b_chain.rst>`_: both
ECOs route clean and keep placement, base layers, clock tree, pins and outline, the pipe's edit is
proved equal to revision B's synthesis and RTL, and every timing miss that signoff finds is revision
A's.

The pipe's ECO stage routed in full in sessions of its own is recorded in `r29 <r29_pipe_eco_full_route.rst>`_:
both rounds route clean and take the pipe from -56.6 ps to +5.6 ps of setup with hold met, and its
sign-off run passes slack and electrical.

The top with its strip clusters, chain ends and spare flops fixed is recorded in `r30 <r30_top_cluster_fixes.rst>`_:
two ECO rounds end at +5.4 ps in the flow, equivalence is proved for every register, the spares
reach 3.20% and all nine chains shift.
