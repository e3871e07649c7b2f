# Vyatka-CCS congestion-culprit sampler

The congestion-culprit sampler watches the dequeue descriptors of a 12.8 Tb/s switch's four egress
pipes and finds the flows that fill congested queues. Each pipe samples congested traffic in
proportion to bytes, keeps the last four samples of every queue in ring memories, and votes byte
counts into a hashed table. Counts that pass the top-k floor go to the top band, which keeps a sorted
list of the K heaviest flows, copies it into a history memory at the end of every epoch, and serves
software over AXI4-Lite. The block is built in ASAP7 at 1.06 GHz as two levels: `ccs_pipe`, hardened
once and placed four times, and `ccs_top`, which holds the top band, the two history memories and the
four pipes.

![ccs_pipe routed, by unit](doc/images/ccs_pipe_units_r38.png)

The picture shows the routed pipe of release 1.0 (r38's layout, RTL `b4ea994`, signed off), drawn by
`flow/unit_picture.py` (`make pictures` on r38's build folder) from its final database: the vote
pipeline in blue, intake and the threshold array in green (the 128 dark blocks at the south west are
the array's entries, each a clock gate among its 20 registers), the rings in cyan, the configuration
registers in purple, the candidate buffer in brown, the FIFO in pink, buffers and the clock tree in
grey, spares in red, clock gates in orange and the eight macros in dark grey. Input pins are marked
green and output pins purple outside the die edge. The same layout's signal routing without the
supply grid is in [doc/images/ccs_pipe_signal_routes_r38.png](doc/images/ccs_pipe_signal_routes_r38.png).
r38's top, routed around that pipe, is drawn by unit in
[doc/images/ccs_top_units_r38.png](doc/images/ccs_top_units_r38.png) and without its supply routing in
[doc/images/ccs_top_signal_routes_r38.png](doc/images/ccs_top_signal_routes_r38.png). Earlier
layouts' pictures (r23, r28, r30, r33, r34) stay in doc/images for their run records.

## RTL freeze

The RTL is frozen at commit `b4ea994`, which takes every root clock gate's enable from registers
(r12). Later RTL changes need a reason from a report, a review or a failing test, named in the commit
and in the run record.

## Targets and results

The RTL of every figure below is that of `b4ea994`. The sign-off rows and the last rows give first
the figures of r44 ([record](runs/r44_release_make_signoff.rst)): one `make -k -j4 SIGNOFF_CORES=6
signoff` from a clean clone of `7003a36` with an empty build folder, which built and judged both
revisions of both levels; commits after `7003a36` change only documents and run records, no input of
a stage. Release 1.0 (`v1.0`) is r38's layouts (see Status); other rows of routed timing give r38's
or r34's figures as they say. Placed figures use ideal clocks and estimated
parasitics, with hold before any hold repair. Clock-tree figures use estimated parasitics. Routed
figures without a run named first are those of r34 ([runs/r34_rebuild_top_eco_repairs.rst](runs/r34_rebuild_top_eco_repairs.rst)): the pipe built by `make views-pipe skew-pipe` from an empty build
folder, with its third ECO round and finish at `83d9f28`; the top built by `make final-top skew-top`
around that pipe, with its ECO rounds, finish and skew report run again from its routed database at
`3ca3aec` by the recipe's commands (the record says why not by `make`); revision B of both levels on
them, the top's at `99837fc`. Each level was timed on its extracted wires by its `signoff run`
and by the project's checks; [runs/signoff.csv](runs/signoff.csv) holds the figures that r38's four
sign-off runs recorded (`--record`, the last of them revision B's top after r40). Rows that name r33 or
earlier were not measured again on r34; r33's databases went with the machine that held them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample decisions per cycle x 1000, lowest pipe, sustained | 1000 | 1000 | bench test=workload (CI) |
| Vote updates per cycle x 1000, lowest pipe, sustained | 1000 | 1000 | bench test=workload (CI) |
| Samples dropped in the sustained window | 0 | 0 | bench test=workload (CI) |
| Bench runs on RTL, each level | all pass | 10 of 10 | `signoff --only bench` (CI) |
| Line and branch coverage of the bench, each level | 90% / 90% | pipe 100% / 100% (489 lines, 176 branches), top 100% / 100% (822, 310) | `signoff --only coverage` (CI) |
| Mutants caught, all / control | 85% / 70% | top 26 of 30 / 19 of 20, pipe 29 of 30 / 20 of 20 | r07, r12, CI |
| Constraints, early run on each level | pass | sdc, constrained, exceptions pass | `signoff --early` (CI) |
| Placed setup WNS at SS, pipe | -47 ps or better | +18.1 ps | r12 |
| Placed setup WNS at SS, top | -47 ps or better | -24.3 ps (one endpoint, AXI read crossing) | r13 |
| Setup WNS at SS after the clock tree and repair, pipe | 0 | +3.9 ps, hold +6.4 ps at FF | r12 |
| Setup WNS at SS after the clock tree and repair, top | 0 | -56.2 ps, hold -5.8 ps at FF, around the routed pipe's views (r16: -28.3 ps against the pipe's clock-tree views) | r28 |
| Setup and hold after routing, pipe (SS / FF) | 0 / 0 | met in r38: setup +13.2 ps, hold +7.6 ps (signoff slack), three ECO rounds from -61.1 ps; r34: setup +8.6 ps, hold +9.5 ps (signoff slack passes, 36 of 36 items); before the ECO -87.3 ps and -0.9 ps, three ECO rounds; r33: +6.7 ps and +9.5 ps after two; r19: -138.0 ps and -75.7 ps | r34 |
| Setup and hold after routing, top (SS / FF) | 0 / 0 | met in r38: setup +17.1 ps, hold +8.6 ps (signoff slack); r34: setup +17.6 ps, hold +4.4 ps (signoff slack passes, 36 of 36 items); r34's first ECO, with the SDC read before the extracted wires: setup -48.1 ps on time_base[10]; r33: met; r17: -67.8 ps and -140.3 ps | r34 |
| Detailed-route violations | 0 | pipe 0 after its route (15 min 52 s at 8 threads) and after each of the ECO stage's three full routes (r19: 14 passes, 72 min); top 0 after its passes and after each ECO round (r16: 2 after 21 passes); revision B 0 at both levels | r34 |
| V4 result register setup slack at SS, placed | 80 ps | 192.7 ps | r12 |
| Pipe clock skew at SS, clock tree | - | 64.6 ps (315.1 to 379.7 ps insertion) | r12 |
| Pipe port registers from the mean clock arrival at SS | 47.2 ps (5% of the period) | +30.1 ps | r12 |
| axi_clk against clk registers at the top | within 30 ps | -4.6 ps (tree against the pipe's clock-tree views) | r16 |
| Pipe clock skew at SS and FF, routed | - | 103.4 ps (291.0 to 394.4 ps insertion, mean 312.8) at SS, 81.9 ps at FF; r33: 86.1 ps; r19: 249.1 ps | r34, `flow/skew.tcl` |
| Pipe clock slew at TT, routed | 60 ps | met (signoff clocks, 10 of 10 items); r23: 96.3 ps on 27 of 9,193 pins; r19: 489.6 ps on 2,608 pins | r34, signoff clocks |
| Pipe port registers from the mean clock arrival at SS, routed | 47.2 ps | 26.6 ps (signoff clocks); r19: 57.4 ps | r23 with its ECO |
| Top clock skew at SS, routed | - | 147.1 ps (455.7 to 602.8 ps), 106.6 ps at FF; top clock slew, port registers and slew limits met in signoff (clocks 16 of 16, electrical 13 of 13); r33: 181.3 ps, 9 band leaves at 68.6 ps at TT; r28: 109.7 ps | r34, `flow/skew.tcl`, signoff |
| Pipes' registers against the top's clk registers, routed | within 30 ps | r38: 19.8 ps (CHECK PASS); r34: worst 10.5 ps (CHECK PASS); r33: 10.8 ps; r16: 44.1 to 62.0 ps ahead | r34, `checks/port_skew.tcl` |
| axi_clk against clk registers at the top, routed | within 30 ps | 12.1 ps ahead at SS, 19.9 ps at FF (PASS) | r28, `checks/port_skew.tcl` |
| Top registers' clock arrival from the tree's estimate to global route | - | snapshot +30.2 ps, merge unit +16.7 ps, register file +20.5 ps; r23: +122.0, +21.7 and +22.4 ps | `flow/cts.tcl` of `0f96092` on r23's placed top (r28 record) |
| Partition starting utilization | 54% | 53.9% | `make check-floorplan` on r12 |
| Channels between partitions | at most 12 um | 11.23 um (10.06 um beside the history column) | `make check-floorplan` on r13 |
| SLVT share of cells | at most 35% | placed pipe 8.4%, top 13.8%; routed pair 10.62% in r38 (r34: 11.71%, r33: 11.11%) | r12, r13; r38, r34, `checks/slvt.py` |
| Spare cells, share of cell area | at least 3% | placed pipe 3.48%, top 3.50%; routed pair 3.19% in r38 (CHECK PASS; r34: 3.20%; r28's top: 2.92%, a miss) | `check-floorplan`; r38, r34, `checks/spares.py` |
| Spare gates within 10 um of the gates that revision B changes in the pipe | at least 30 | 16 (r23): the ECO cluster stood at the cells of `vote_stale`, since `vote_replace` was gone from the placed pipe (design review RB2) | r23, r24 |
| Idle standard-cell power against full load | at most 15% | missed: whole block, routed netlists with their SPEF, over a 65,536-cycle sweep period: 22.56% at TT (a pipe alone 19.27%, the top's own cells 54.24%), 25.31% at SS, 22.40% at FF; r28: 21.64% at TT | r34, `checks/power_ratio.py`; r44 and r42: 22.43% TT, 25.18% SS, 22.27% FF; r35: 22.48% TT, 25.24% SS, 22.30% FF; r36: 22.50% TT; r38: 22.39% TT, 25.16% SS |
| Cells, four pipes and the top | about 104,000 (customer's estimate) | 191,309 at synthesis (pipe 43,263, top 18,257), K = 8 | r12 |
| Sign-off, pipe | SIGNOFF PASS | r44 (clean `make signoff` of `7003a36`): SIGNOFF PASS, 27 checks, setup +3.0 ps, hold +7.4 ps (the same databases as r42's); r42 (clean `make signoff` of `dc54750`): SIGNOFF PASS, 27 checks, setup +3.0 ps, hold +7.4 ps; r38: SIGNOFF PASS, 27 checks (lock not applicable in a clone); r34: SIGNOFF PASS: 28 checks pass (slack, clocks, electrical, drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, ir, goals among them); not applicable: frozen, antenna, rebuilt, levels, faults, record; no row of signoff/pending names the pipe | r34, `signoff run signoff/ccs_pipe.toml --record -j 6` |
| Sign-off, top | SIGNOFF PASS | r44: SIGNOFF PASS, 28 checks (slack, clocks, electrical, drc, lvs, routing, ir, equiv, mutants, levels, goals among them), setup +15.2 ps, hold +8.7 ps; worst clock-pin slew 37.6 ps at TT; r42: SIGNOFF FAIL on clocks alone (one pin at 104.53 ps at TT against 60 ps), 27 checks pass, setup +15.4 ps, hold +8.9 ps; r38: SIGNOFF PASS, 28 checks (drc, lvs, mutants, levels, goals among them); r34: SIGNOFF PASS: 29 checks pass (slack, clocks, electrical, drc, lvs, routing, ir, equiv, rtl, gatesim, bench, coverage, mutants, levels, goals among them); not applicable: frozen, antenna, rebuilt, faults, record; r33: SIGNOFF FAIL on electrical, clocks open | r34, `signoff run signoff/ccs_top.toml --record -j 8` |
| Die area (outline goals) | pipe at most 20,000 um2, top at most 115,500 um2 | pipe 19,924.9 um2 (signoff goals), top 114,565 um2 (514.9 x 222.5 um) | r23 |
| Revision B of the pipe, metal-only | SIGNOFF PASS; equivalent to revision B's RTL, nothing added, moved or resized | r44: SIGNOFF PASS, 28 checks; r42: SIGNOFF PASS, 28 checks; r38: SIGNOFF PASS, 28 checks; r34: SIGNOFF PASS: 29 checks pass (equiv, rtl, frozen, slack, clocks, electrical, drc, lvs, goals among them); 0 cells added, removed, resized or moved, 6 nets rerouted (one of them for pin access after DRT-1231), setup +8.6 ps, hold +9.5 ps | r34, `signoff run signoff/ccs_pipe_b.toml --record -j 6` |
| Revision B of the top, metal-only | SIGNOFF PASS; equivalent to revision B's RTL, nothing added, moved or resized | r44: SIGNOFF PASS, 29 checks (frozen, equiv, slack, clocks, electrical, drc, lvs among them), setup +16.3 ps, hold +6.2 ps; r42: SIGNOFF FAIL on clocks alone (the same pin as A's), 28 checks pass, setup +15.2 ps, hold +6.7 ps; r38: SIGNOFF PASS, 29 checks (drc, lvs, mutants, frozen, equiv among them; setup +17.0 ps, hold +0.7 ps), in a second run on r38's build folder after the first was stopped by the out-of-memory killer (r40 record); 13 spare gates and one spare flop, 29 nets; r34: SIGNOFF PASS: 30 checks pass (equiv, rtl, frozen, slack, clocks, electrical, drc, lvs, levels, goals among them); 12 spare gates and one spare flop rewired, 0 cells added, removed, resized or moved, 29 nets rerouted, setup +10.2 ps, hold +4.5 ps; the first run failed only on r31's stale pending rows (removed) | r34, `signoff run signoff/ccs_top_b.toml --record -j 7` |
| Scan shift through every chain, routed netlists | pass | pipe 10 chains pass, top 9 of 9 chains pass (SCAN PASS at both); four-state reset simulation FOURSTATE PASS | r38 and r34, `tests/scan/run.py`, `tests/fourstate/run.py` |
| Flat timing across the hierarchy, routed | 0 / 0 | r44: 5 of 6 runs pass, function at SS -2.5 ps on the reset into `u_pipe3`; a BUFx4 at each pipe's `rst_n` pin (trial T45 on the same top, r45) passes all six (worst +6.4 ps), not yet in the flow. Missed on the layouts of record; both classes traced in r39 and fixed in the top's SDCs (`eb580a9`), shown on a trial top (r39 T39b, one ECO round on r38's top): 6 of 6 runs pass, worst hold +2.7 ps at SS, setup +16.6 ps at SS; r41 (the top rebuilt by `make` with it around r38's pipe): 5 of 6, hold met in all, setup -12.0 ps at SS on the reset into `u_pipe3`. r38 (by hand with `bf1206c`): 4 of 4 finished runs fail, function at SS -30.2 ps setup and -1.0 ps hold across the pipe boundaries, hold -4.0 ps at TT, -5.5 ps at FF; with the port budgets counted from the top's own reference registers (`d41170d`), r36: 5 of 6 runs fail, function setup at SS -88.9 ps inside the pipes (the pipe's own I1 miss), hold -2.4 ps at TT and -3.5 ps at FF in both modes on paths out of `u_pipe1` into the top; r35: 2 of 6, hold at FF into `u_pipe0`'s descriptor inputs (-5.0 ps function, -9.6 ps shift); r35 with the SDC's own reference (`0b59d9e`): 2 of 6, -6.4 ps at SS on time_base[11] and -2.6 ps at FF | r44, r45, r41, r39, r38, r36 and r35, `checks/flat_timing.tcl` |
| One `make signoff` from a clean clone, every configuration | SIGNOFF PASS | met in r44 (clean clone of `7003a36`): ccs_pipe SIGNOFF PASS (27 checks, setup +3.0 ps, hold +7.4 ps), ccs_pipe_b SIGNOFF PASS (28), ccs_top SIGNOFF PASS (28, +15.2 / +8.7 ps), ccs_top_b SIGNOFF PASS (29 checks, +16.3 / +6.2 ps); own checks: fourstate, scan, port skew (16.5 ps), SLVT 11.23%, spares 3.19% and the hand-off (44 files) pass, power 22.43% and flat timing (-2.5 ps) fail on their pending rows. Missed five times before: r42 (clean clone of `dc54750`): ccs_pipe SIGNOFF PASS (27 checks, setup +3.0 ps, hold +7.4 ps), ccs_pipe_b SIGNOFF PASS (28), ccs_top and ccs_top_b SIGNOFF FAIL on clocks only (one pin, `cfg_addr[39]_reg/CLK`, 104.53 ps at TT against 60 ps; top slack +15.4 / +8.9 ps, revision B +15.2 / +6.7 ps); own checks: fourstate, scan, port skew (18.7 ps), SLVT 10.82%, spares 3.19% pass, power 22.43% and flat timing (-11.9 ps) fail. r40 (clean clone of `48a54e4`, nothing beside it): stopped in the pipe's third ECO round by a segmentation fault in repair_timing's buffer removal (the recipe retries without it since `255aebb`); its layout had parted from r38's at the tree stage's mirroring. r38 (clean clone of `9a8fbcc`, the top's ECO script replaced by `95481bd`'s during the run): ccs_pipe SIGNOFF PASS (27 checks, setup +13.2 ps, hold +7.6 ps), ccs_pipe_b SIGNOFF PASS (28 checks), ccs_top SIGNOFF PASS (28 checks, setup +17.1 ps, hold +8.6 ps), ccs_top_b killed by the out-of-memory killer after 22 checks had passed (SIGNOFF PASS, 29 checks, in a run of its own after r40); own checks: fourstate, port skew (top 19.8 ps), scan, SLVT 10.62%, spares 3.19% pass, power 22.39% and flat timing fail. r36 (`45c3651`): ccs_pipe FAIL (slack: setup -92.0 ps at SS on the I1 compare; electrical: 3 pins at 322.3 ps at FF), ccs_top FAIL (electrical: 2 pins at 330.8 ps at SS, listed by the ECO's own report after round 1 and not mended by round 2; levels), ccs_pipe_b FAIL (the pipe's slack and electrical), ccs_top_b FAIL (slack: hold -2.0 ps at FF from `request_wdata[1]_reg` into the flag's spare flop, a path that revision B adds; the top's electrical; levels); the top's clocks (the 55 ps leaf threshold) and slack (+13.5 / +2.8 ps) pass; own checks: fourstate, port skew (top 9.1 ps), scan, SLVT 11.79%, spares 3.19% pass, power 22.50% and flat timing fail on their pending rows. r35 (`9fb6579`): all four FAIL (pipe electrical, top clocks, revision B's top slack -0.3 ps) | r44, r42, r40, r38, r36, r35, `make -k -j4 signoff` |

## Status

**r44 is signed off by one clean build.** `make -k -j4 SIGNOFF_CORES=6 signoff` from a clean clone
of `7003a36` with an empty build folder ([record](runs/r44_release_make_signoff.rst), 01:55 UTC on)
gives **SIGNOFF PASS** at all four configurations: `ccs_pipe` (27 checks; setup +3.0 ps at SS, hold
+7.4 ps at FF), `ccs_pipe_b` (28), `ccs_top` (28; +15.2 ps, +8.7 ps) and `ccs_top_b` (29; +16.3 ps, +6.2 ps). The
same run wrote all 44 hand-off files of both revisions (`make handoff`). Its own checks: four-state,
scan shift (pipe 10 chains, top 9), port skew (top 16.5 ps), SLVT 11.23% and spares 3.19% pass; idle
power (22.43% at TT against 15%) and flat timing (5 of 6 runs; -2.5 ps at SS on the reset into
`u_pipe3`) fail, each on its row in [signoff/pending](signoff/pending): the block passes `signoff`,
and these two of the project's own targets stay open. r42's clock miss was mended in the top's ECO:
the nets of its clock steps are routed on the clock layers, and a clock pin far from its leaf's driver
gets a buffer of its own (`a1f9d51`, `3ceabed`, `7003a36`; trial T43,
[record](runs/r43_top_clock_leaf_trials.rst)). On this machine r44 repeated r42 byte for byte up to
the top's ECO, and its top's ECO gave T43's databases. Release 1.1 is tagged `v1.1` on the commit that
records r44; its flow is that of `7003a36`.

Release 1.0 is tagged `v1.0` on `95481bd`, the flow that built r38's layouts, and it ships those
layouts. It is **not signed off as one run of one commit**: r38 ([record](runs/r38_release_make_signoff.rst))
was `make -k -j4 SIGNOFF_CORES=6 signoff` from a clean clone of `9a8fbcc` whose `flow/eco.tcl` was
replaced by `95481bd`'s before the top's ECO stage (the pipe's code path is the same in both), and its
revision B top was signed off in a second run after the first was stopped by the out-of-memory
killer. On those layouts every configuration gives **SIGNOFF PASS**: `ccs_pipe` (27 checks; setup
+13.2 ps at SS, hold +7.6 ps at FF), `ccs_pipe_b` (28), `ccs_top` (28; +17.1 ps, +8.6 ps) and
`ccs_top_b` (29; +17.0 ps, +0.7 ps). Own checks on r38: four-state, port skew, scan shift, SLVT 10.62%
and spares 3.19% pass; idle power (22.39% at TT against 15%) and flat timing fail, each on its row in
[signoff/pending](signoff/pending). `make handoff` wrote all 44 hand-off files of both revisions from
r38's build folder ([doc/handoff.rst](doc/handoff.rst)).

Before r44 the release bar of one `make signoff` from a clean clone with SIGNOFF PASS everywhere was
missed five times (r35, r36, r38, r40, r42). r42 ([record](runs/r42_release_make_signoff.rst)), from a clean
clone of `dc54750` on a newly replaced machine, is the first clean build with `eb580a9`, `255aebb`,
`7ee27c2` and `e212606`: `ccs_pipe` **SIGNOFF PASS** (27 checks; setup +3.0 ps at SS, hold +7.4 ps
at FF) and `ccs_pipe_b` **SIGNOFF PASS** (28); `ccs_top` and `ccs_top_b` **SIGNOFF FAIL** on one clock
pin each (`cfg_addr[39]_reg/CLK`, 104.53 ps of slew at TT against 60 ps), with every other check
passing (27 and 28 of them; top setup +15.4 ps, hold +8.9 ps; revision B +15.2 ps, +6.7 ps). The
scan inputs are now buffered and the top's electrical check passes. The leaf's driver had been sized
to the largest buffer by the ECO's clock-slew step while most of its 150 um of wire lay on M2.
r42's own checks: four-state, scan, port skew (18.7 ps), SLVT 10.82% and spares 3.19% pass; power
22.43% at TT and flat timing (5 of 6 runs, -11.9 ps at SS on the reset into `u_pipe3`) fail. r40 ([record](runs/r40_release_make_signoff.rst)), from a clean clone
of `48a54e4` with nothing beside it, stopped in the pipe's third ECO round on a segmentation fault in
`repair_timing`'s buffer removal (the recipe now retries such a round without it, `255aebb`), and its
layout had already parted from r38's at the clock-tree stage's mirroring, from identical placed
databases. The layouts do not repeat from one clean build to the next, so a rebuild of `v1.0` gives
other figures than these.

Flat timing's misses on r38 were traced (r39, [record](runs/r39_boundary_view_trials.rst)): the pipe's
fast view keeps the longest clock-to-output path, so the top read hold out of the pipes about 12 ps too
late, and the scan inputs were timed in function mode across the die. `eb580a9` derates the views'
arcs at the top and holds the scan inputs constant in function mode, with a proof in the check; one
ECO round on r38's top with it passed all six flat runs and the top's sign-off timing checks. The top
rebuilt by `make` with it around r38's pipe (r41, [record](runs/r41_top_rebuild_eb580a9.rst)) passed
hold in all six flat runs and sign-off's slack (+19.8 / +2.8 ps), but failed flat setup at SS by 12.0
ps on the reset into `u_pipe3`, and sign-off's electrical and clocks: the flow had held the scan
inputs constant too, so they got no port buffers and no slew repair (`e212606` keeps them variable in
the flow's sessions). These come after `v1.0`; r42 is the first clean build with them (above): its
top's electrical check passes with the scan inputs buffered, and flat timing misses only the reset
path into `u_pipe3`.

Closed:

- the specification, interface, integration notes, hand-off document and review table, and the
  reference model with its proved 64-bit LFSR polynomial;
- the RTL of both levels at full size, with all 34 macros behind wrappers and K = 8, frozen at
  `b4ea994` with every root gate's enable taken from registers;
- the self-checking bench (ten runs) with the three throughput figures at their targets, the mutant
  bars and 100% line and branch coverage at both levels, all in CI;
- constraints by level and mode, scan chains stitched by location at both levels, and the make
  targets of every stage to GDS (`flow/backend.mk`), the hand-off views (`make handoff`) and `make
  signoff`, which builds both revisions, runs `signoff` on each of the four configurations and the
  project's own checks, each a target of its own (`signoff-ccs_pipe` and so on, so that `make -j`
  runs them side by side as soon as their layouts exist), prints one summary row an item, and fails
  on any failure without a row in `signoff/pending`;
- the project's own checks ([checks/README.rst](checks/README.rst)): SLVT share, spares, idle power
  ratio (now over one sweep period of 65,536 cycles by default, at TT, SS and FF), port-register and
  cross-level insertion, flat timing across the hierarchy, the four-state reset simulation and the
  scan shift simulation, each seen to fail on a bad input (`tests/run_check_faults.py`, in CI);
- the threshold array's clock structure (r23): each entry's gate and its 20 registers are laid out as
  one block (`flow/array_place.tcl`), so that the gate drives them without a tree within 4.3 um; the
  entries' clock slew is 26.7 ps on the tree's estimate (r19: 489.6 ps routed), the pulse-width and
  port-skew checks pass, and the pipe routes clean in 7 passes;
- the outline goals: the pipe's 19,924.9 um2 and the top's 114,565 um2 are within 20,000 and
  115,500 um2;
- revision B's RTL and bench as patches (`eco/`, `make rev-b-function`), the reference model's
  revision switch, the interface and specification of both changes, and the review of revision B
  (rows RB1 to RB4 in [doc/design_review.rst](doc/design_review.rst));
- the top's tree below the band (r28): sinks in the west column and the channels are fed strip by
  strip from drop buffers in the band, so that no branch crosses a pipe; the snapshot's registers move
  30.2 ps from the tree's estimate to global route (r23: 122.0 ps), the routed clk skew is 109.7 ps at
  SS (r16: 366.3 ps), and the pipes and axi_clk meet the top's clk registers within 30 ps;
- the top routed clean by `make` around the routed pipe's views (r28), with DRC, routing, LVS, IR
  drop, macro views and electrical limits passing at sign-off;
- revision B's top ECO script (`flow/eco_b_top.tcl`, r27), proved equal to revision B's synthesis on
  the placed top of r23 and on the routed top of r28, where its 26 nets route again clean, and seen to
  fail on a swapped connection;
- the pipe signed off (r33, and again on the rebuilt r34): SIGNOFF PASS from a build by `make` in an
  empty folder;
- the top signed off (r34): SIGNOFF PASS, after the ECO stage's repairs after the route at the top
  (design rules with a 20% margin, port registers and clock leaves checked on the extracted wires) and
  its SDC read on the extracted wires;
- revision B's pipe signed off (r34): SIGNOFF PASS on the signed-off pipe, its detailed route retried
  in a session of its own with the nets of the pins that DRT-1231 names (`flow/eco_b_detail.tcl`);
- the pipe's ECO stage as a stage of `make` (r29): repair and detailed route in sessions of their
  own, full routes on the kept global routes, a sizing-only retry where a global route gives no tree;
  two rounds took the pipe from -56.6 ps to +5.6 ps with hold met and 0 violations;
- revision B's build chain by `make` (r31) and the hand-off folders of both revisions (`make handoff`,
  [doc/handoff.rst](doc/handoff.rst)), written for release 1.0 from r38's layouts (44 files);
- the scan inputs in the flow's sessions (`e212606`): in r42 the top's port buffers and slew repair
  reach them, and its electrical check passes (13 of 13 items; r41: 1.156 ns on an SI pin);
- one clean `make signoff` with SIGNOFF PASS at all four configurations (r44, `7003a36`), after
  five misses (r35, r36, r38, r40, r42). r42 missed it on one clock pin of the top
  (`cfg_addr[39]_reg/CLK`, 104.53 ps at TT): the pin lay 97 um from its leaf's driver, and after the
  ECO had sized the driver up, its incremental global route moved the net from M6 to M2, since the
  router keeps only non-leaf clock nets on the clock layers (r43);
- CI: `.ci/run` passed on a clean clone of `7003a36` (11 min 51 s) with an empty HOME, and on `a10e5d8` (10 min 27 s) and `dc54750` (12 min 1 s) on the replaced machine, and before on `0c39964` (9 min 17 s), with the new bad-input case of flat timing among the project's checks; the later commit adds pictures and README text only.

How the layouts of record were made:

- pipe (r34): `make views-pipe skew-pipe` from an empty build folder (17:19 UTC), then the third ECO
  round, finish, views and skew by the same target at `83d9f28`, at the committed thread counts.
- top (r34): `make final-top skew-top` around that pipe; its ECO rounds, finish and skew again from its
  routed database at `3ca3aec` by the recipe's commands, since `make` would have redone the pipe's ECO
  for a change that is off for the pipe.
- revision B (r34): the pipe by `make final-b-pipe views-b-pipe`; the top by the recipe's commands of
  `make final-b-top` at `99837fc`, for the same reason.

Open (each is a row in [signoff/pending](signoff/pending) or listed here):

- Repeatability between machines. On this machine r44 repeated r42 byte for byte (placed, stitched,
  tree, routed and final pipe; placed and routed top; the top's ECO rounds as trial T43's), with the
  committed thread counts and `7ee27c2`'s mirroring. Earlier, on other machines, r40 against r38: identical
  placed and scan-stitched databases (same MD5), then the clock-tree stage's `optimize_mirroring`
  mirrored 19,445 cells where r38 mirrored 19,438 from the same HPWL, and the routes parted from
  there (r35 against r34 parted at the same kind of step). Since `7ee27c2` the mirroring runs at the
  start of the routing stage on the database as loaded; r42, the first clean build with it, mirrored
  19,445 cells there. r44 repeats r42 (r44 record); whether a replaced machine does is not known.
- The pipe's first ECO round makes its intake's slot-select paths worse before the later rounds mend
  them (r42: -48.7 ps before round 1, -164.7 after it, +3.0 after round 3; r40: -134.8 after round 1).
  A resized NOR's net and the 52-load net ahead of it, rerouted as neighbours, came back with several
  times their wire. The pipe reroutes every neighbour's net where the top keeps those of more than 4
  pins; keeping them at the pipe too is not tried.
- The flow's route, ECO-route and finish sessions read the SDC before their extraction, so at the top
  they print setup about 45 ps worse than the next session that reads it on the wires, as sign-off does
  (r38: -31.5 ps after round 3 on the ECO route's reading, +16.5 ps on round 3's own reading of round
  2's result). Only the ECO stage reads it on the wires.
- Idle power: 22.43% at TT on r44 and r42 (25.18% at SS, 22.27% at FF; r38: 22.39%; r34: 22.56%) against 15%, a target missed after
  three attempts: the one-hot threshold read (r09), the registered root-gate enables and cloned gates
  (r12, r14) and r32's RTL gating of the registers that idle does not need (projected to about 19.6%,
  still a miss). Its cause is measured (r32): the clock tree ahead of the gates and the top's own
  cells, which idle at 54% of their full load. r32's RTL was kept on a local branch that went with the
  machine that held it and was never merged; the r32 record describes it. The flow's part (spare flops
  off ungated leaves, root gates without delay buffers ahead of them) is not made.
- Flat timing fails on the layouts of record (r38, by hand: function at SS -30.2 ps of setup on
  `scan_in[0]` into `u_pipe0`, hold -5.5 ps at FF out of `u_pipe1` into `u_merge`; r36 and r35 failed
  too, see their records). Both classes were traced in r39 and are fixed in the top's SDCs by
  `eb580a9`. r42, the first clean build with it, passes 5 of 6 runs and all hold; function at SS
  misses setup by 11.9 ps on `core_rst_n_reg` into `u_pipe3/reset_n_reg` (r41: 12.0 ps; r44: 2.5 ps). Traced in
  r42: the pipe's hold repair put five buffers behind its `rst_n` pin (its minimum input delay is 0),
  and the first of them takes 99.8 ps at the slow slew of the top's long reset wire, which the pipe
  view's input check, made at a fixed slew, does not see. On trial T43's top (r43) the miss is
  -2.5 ps; a fourth ECO round there that gives each pipe's `rst_n` pin a BUFx4 beside it, the drive
  that the pipe's SDC assumes (trial T45, [record](runs/r45_reset_pin_buffer_trial.rst)), passes all
  six flat runs (worst +6.4 ps) and the top's partial sign-off. The step is not yet in the flow: it
  goes into the top's ECO and a clean build next. A
  limit on the input slew in the views (trial T39) cost 78 ps on a `floor_count` broadcast and was
  not adopted, so flat timing is the guard.
- The design is 1.8 times the customer's estimate of 104,000 cells. The planned sizes in the
  specification were corrected from synthesis; the die is 514.9 x 222.5 um instead of about 395 x
  220 um.

## Using the repository

Tools that the project needs, all installed on the build machine: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make,
Python 3 with NumPy (for `model/lfsr_poly.py`), and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is

    make -j 4 THREADS=6 SIGNOFF_CORES=4 ci

which runs the model's self-tests, the document check, `signoff run --only lock,design,bench,mutants`
and `--only coverage` on both levels, the flow through global placement of the pipe, `signoff run
--early` on the placed pipe and on the top's synthesized netlist, the floorplan and scan check, and
the project's checks against known bad inputs. `.ci/run` installs what it needs and calls it. At
global placement the floorplan check skips two items, which it prints as SKIP: cells inside macro
halos (nothing is legalized yet) and the spares (they are placed in the next stage); both are judged
on the placed databases.

Revision B: `make rev-b-function` patches a copy of the RTL and bench (`eco/`) and runs revision
B's bench at both levels, its vote pipeline bench and revision A's runs on revision B;
`make rev-b-synth-pipe` synthesizes revision B's pipe, and `make eco-b-pipe` makes revision B's vote
change as a metal-only ECO on revision A's routed pipe and finishes it to GDS with A's fill.
`signoff run signoff/ccs_pipe_b.toml` judges that layout against revision B's RTL with a `[frozen]`
table on revision A's routed pipe ([eco/README.rst](eco/README.rst)).

Flow targets: `make place-pipe`, `make abstract-pipe`, `make place-top`, `make check-floorplan`, the
back-end stages in `flow/backend.mk` (`scan-pipe`, `cts-pipe`, `route-pipe`, `eco-pipe`,
`final-pipe`, `views-pipe`, `skew-pipe` and the same for the top), `make handoff` and `make signoff`.
Build outputs go to `build/`. Every stage is redone when the content of its inputs or its settings
change, not their dates. Placement and routing run at 8 threads (`THREADS`, `ROUTE_THREADS`) and the other back-end
stages at 4 (`BACKEND_THREADS`); a stage repeats exactly only at the same thread count, and these
committed counts are the ones that built the layouts of record. `make pictures` draws each routed level
by unit and without its supply routing.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural macro models |
| `tb/` | self-checking bench and `tb/pending` |
| `model/` | Python reference model and the LFSR polynomial proof |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, back-end stages, hand-off and sign-off targets |
| `checks/`, `tests/` | the project's own checks, the four-state and scan simulations, test cases |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | specification, interface, design review, integration notes, hand-off views |
| `eco/` | revision B's RTL and bench patches and their make targets |
| `runs/` | run table and run records |
