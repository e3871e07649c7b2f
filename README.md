# Vyatka-CCS congestion-culprit sampler

The congestion-culprit sampler watches the dequeue descriptors of a 12.8 Tb/s switch's four egress
pipes and finds the flows that fill congested queues. Each pipe samples congested traffic in
proportion to bytes, keeps the last four samples of every queue in ring memories, and votes byte
counts into a hashed table. Counts that pass the top-k floor go to the top band, which keeps a sorted
list of the K heaviest flows, copies it into a history memory at the end of every epoch, and serves
software over AXI4-Lite. The block is built in ASAP7 at 1.06 GHz as two levels: `ccs_pipe`, hardened
once and placed four times, and `ccs_top`, which holds the top band, the two history memories and the
four pipes.

![ccs_pipe routed, by unit](doc/images/ccs_pipe_units_r46.png)

The picture shows the routed pipe of r46 (RTL `ae5ad3a`), drawn by `flow/unit_picture.py` (`make
pictures` on r46's build folder) from its final database: the vote pipeline in blue, intake and the
threshold array in green (the 128 dark blocks at the south west are the array's entries, each a clock
gate among its 20 registers), the rings in cyan, the configuration registers in purple, the candidate
buffer in brown, the FIFO in pink, buffers and the clock tree in grey, spares in red, clock gates in
orange and the eight macros in dark grey. Input pins are marked green and output pins purple outside
the die edge. The same layout's signal routing without the supply grid is in
[doc/images/ccs_pipe_signal_routes_r46.png](doc/images/ccs_pipe_signal_routes_r46.png). r48's finished top is drawn in the same way (`make pictures` on r48's build folder) in
[doc/images/ccs_top_units_r48.png](doc/images/ccs_top_units_r48.png) and
[doc/images/ccs_top_signal_routes_r48.png](doc/images/ccs_top_signal_routes_r48.png): the top band
along the north edge, the two history memories at the west and the four pipes. Earlier layouts'
pictures stay in doc/images for their run records.

## RTL

The RTL was frozen at `b4ea994` (r12). It has been changed twice since. At `ae5ad3a`, for two failing
cases: a `VOTE_SELECT` write under a load of one flow in every cycle was never answered, and every
later access waited behind it: the table read now holds the vote pipeline's next sample for one
cycle, and the pipe answers 7 or 8 `clk` cycles after `cfg_valid` whatever the traffic (bench
`test=registers`, which fails on the earlier RTL). Synthesis had merged the four per-pipe reset
registers into one register that drove the top's reset tree and all four pipes: each is now a
register of its own, kept by synthesis and placed beside its pipe's `rst_n` pin, and so are the
pipe units' own reset registers (`flow/synth.tcl` stops if one is missing). At `52ce8e2`, because
`signoff`'s `rtl` check failed on r48's top: `ccs_snapshot` now stores only the bits of `row_base`
above the rank's, whose low bits are always 0 after reset and which synthesis dropped (the same
function after reset). Further RTL changes need a reason from a report, a review or a
failing test, named in the commit and in the run record.

## Status

**Not signed off.** The customer's definition needs one `make signoff` that gives SIGNOFF PASS at
every level with the project's own scripts passing, on the RTL of record. No run of one commit has
done that on the current RTL (`52ce8e2`) and flow (`8d48df9`). r48 ([record](runs/r48_top_clock_steps.rst)),
r46's build folder carried on at `2083932` and `4dc7c60` (RTL `ae5ad3a`), gave SIGNOFF PASS for
`ccs_pipe` (27 checks) and `ccs_pipe_b` (28 checks); its `ccs_top` passed slack (36 of 36 items),
clocks and the other checks that ended, and failed `rtl` (`u_snapshot.port_addr[7:1]`) and
`electrical` (`u_snapshot.u_shadow_gate.u_icg/SE`, 321 ps at FF against 320 ps). Both were mended
at their cause: `52ce8e2` stores only the bits of `row_base` that can be 1 after reset (RTL section),
and `8d48df9` leaves `scan_en` free in the flow's sessions, since `repair_design` leaves a net held
constant by case analysis unrepaired while sign-off reads its slew (shown on a test net in
[r50's record](runs/r50_make_signoff_eb06c1c.rst)). r51
([record](runs/r51_make_signoff_8d48df9.rst)), one clean `make signoff` of `8d48df9`, was stopped in
the pipe's ECO because its routes did not converge: with the scan-enable nets now seen, the routed
pipe read 99 SE pins over 320 ps, the ECO's first round buffered them with BUFx16f drivers in the
densest part of the intake and left 181 route violations in one 22 x 20 um region, and the second
round's route stood at 1,060 after 13 of 20 passes. The scan-enable nets must be repaired before
detailed routing (or only the few pins over the limit by the last ECO round); that is the next flow
change. Nothing of r51 was signed off, and no layout of the current RTL has been finished.

The last finished layouts are r44's, of the earlier RTL (`b4ea994`) and the flow of `7003a36`. They
are not signed off either, and they have both faults mended at `ae5ad3a` (the `VOTE_SELECT` hang
and the merged per-pipe reset registers). On r44 ([record](runs/r44_release_make_signoff.rst)), one `make -k -j4 SIGNOFF_CORES=6
signoff` from a clean clone of `7003a36`, `signoff` gave SIGNOFF PASS at all four configurations
(`ccs_pipe` 27 checks, setup +3.0 ps at SS, hold +7.4 ps at FF; `ccs_pipe_b` 28; `ccs_top` 28, +15.2
/ +8.7 ps; `ccs_top_b` 29, +16.3 / +6.2 ps) and the hand-off wrote its 44 files, but two of the
project's own checks failed: idle power (22.43% at TT against 15%) and flat timing (5 of 6 runs, -2.5
ps of setup at SS from the merged reset register into `u_pipe3`). Releases `v1.1` (r44's layouts, flow
of `7003a36`) and `v1.0` (r38's layouts, flow of `95481bd`, whose run was not one run of one commit)
are therefore not signed off.

## Targets and results

Figures name the run that made them. r44's were made on the RTL of `b4ea994`, r46's and r48's on
that of `ae5ad3a`; rows that name older runs were not measured again since. Placed figures use ideal clocks
and estimated parasitics, with hold before any hold repair; clock-tree figures use estimated
parasitics; routed figures use each level's extracted wires. [runs/signoff.csv](runs/signoff.csv)
holds the figures that r44's four sign-off runs recorded.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample decisions per cycle x 1000, lowest pipe, sustained | 1000 | 1000 | bench `test=workload`, CI on `8d48df9` |
| Vote updates per cycle x 1000, lowest pipe, sustained | 1000 | 1000 | bench `test=workload`, CI on `8d48df9` |
| Samples dropped in the sustained window | 0 | 0 | bench `test=workload`, CI on `8d48df9` |
| Bench runs on RTL, each level | all pass | 10 of 10 runs (pipe 13 of 13 items, top 14 of 14) | `signoff --only bench`, CI on `8d48df9` |
| Line and branch coverage of the bench, each level | 90% / 90% | 100% / 100% at both levels | `signoff --only coverage`, CI on `8d48df9` |
| Mutants caught, all / control | 85% / 70% | top 26 of 30 / 19 of 20, pipe 29 of 30 / 20 of 20 | `signoff --only mutants`, CI on `8d48df9` |
| Constraints, early run on each level | pass | sdc, constrained, exceptions pass | `signoff --early`, CI on `8d48df9` |
| `VOTE_SELECT` answer under a one-flow load | fixed bound | 16 `clk` edges from the AW handshake to B (14 without traffic) | bench `test=registers` on `832b19c` |
| Placed setup WNS at SS, pipe / top | -47 ps or better | +18.1 ps (r12) / -24.3 ps, one AXI read crossing (r13) | r12, r13 |
| Setup and hold after routing, pipe (SS / FF) | 0 / 0 | +24.5 ps / +2.7 ps (r44: +3.0 / +7.4 ps) | r46, signoff slack |
| Setup and hold after routing, top (SS / FF) | 0 / 0 | met in r48's sign-off slack check (36 of 36 items), flow +11.1 / +5.6 ps; r44 on the earlier RTL: +15.2 / +8.7 ps | r48, r44 |
| Detailed-route violations | 0 | 0 after every route and ECO round at both levels | r46 |
| V4 result register setup slack at SS, placed | 80 ps | 192.7 ps | r12 |
| Pipe clock slew at TT, routed | 60 ps | met (signoff clocks) | r44 |
| Top clock slew at TT, routed | 60 ps | met (signoff clocks, 16 of 16 items) | r48 |
| Pipes' registers against the top's clk registers, routed | within 30 ps | 17.2 ps | r48, `checks/port_skew.tcl` |
| axi_clk against clk registers at the top, routed | within 30 ps | 12.1 ps ahead at SS, 19.9 ps at FF | r28, `checks/port_skew.tcl` |
| Partition starting utilization | 54% | 53.9% | r12, `make check-floorplan` |
| Channels between partitions | at most 12 um | 11.23 um (10.06 um beside the history column) | r13, `make check-floorplan` |
| SLVT share of cells | at most 35% | 10.46% | r48, `checks/slvt.py` |
| Spare cells, share of cell area | at least 3% | 3.20% | r48, `checks/spares.py` |
| Spare gates within 10 um of the gates that revision B changes in the pipe | at least 30 | 16: the ECO cluster stood at the cells of `vote_stale`, since `vote_replace` was gone from the placed pipe (design review RB2) | r23, r24 |
| Idle standard-cell power against full load | at most 15% | missed: 22.81% at TT on r48's layout (a pipe alone 19.48%); r44: 22.43% at TT, 25.18% at SS, 22.27% at FF | r48, r44, `checks/power_ratio.py` |
| Cells, four pipes and the top | about 104,000 (customer's estimate) | 191,204 at synthesis (pipe 43,214, top 18,348), K = 8 | r51 |
| Sign-off, pipe / top | SIGNOFF PASS | pipe SIGNOFF PASS, 27 checks (r46, r48, RTL `ae5ad3a`); top not signed off on the current RTL: r48 failed `rtl` and `electrical`, both mended (`52ce8e2`, `8d48df9`) and not yet judged on a layout (r44, earlier RTL: SIGNOFF PASS, 28 checks) | r48, r44, r51 |
| Revision B of the pipe / top, metal-only | SIGNOFF PASS, equivalent to revision B's RTL, nothing added, moved or resized | pipe SIGNOFF PASS, 28 checks (r46); top not run on the current RTL, its edit proved equal to revision B's synthesis on r46's top with its tree (r44, earlier RTL: 29 checks) | r46, r44 |
| Die area (outline goals) | pipe at most 20,000 um2, top at most 115,500 um2 | pipe 19,924.9 um2, top 114,565 um2 (514.9 x 222.5 um) | r23 |
| Scan shift through every chain, routed netlists | pass | pipe 10 chains (r46, r48), top 9 chains (r48) pass; four-state reset simulation passes | r46, r48 |
| Flat timing across the hierarchy, routed | 0 / 0 | met, 6 of 6 runs: function at SS setup +11.1 ps, worst hold +6.2 ps at FF (r44 on the earlier RTL: -2.5 ps from the merged reset register) | r48, `checks/flat_timing.tcl` |
| One `make signoff` from a clean clone, every configuration | SIGNOFF PASS | met in r44 on the earlier RTL; current RTL and flow (`8d48df9`): not met, r51 stopped in the pipe's ECO (routes not converging), nothing signed off; r50 stopped on the pipe's constraint check at `eb06c1c` | r44, r50, r51 |

## Closed

- The specification, interface, integration notes, hand-off document and review table, and the
  reference model with its proved 64-bit LFSR polynomial.
- The RTL of both levels at full size, with all 34 macros behind wrappers and K = 8.
- The self-checking bench (ten runs, within the signoff command's limit of twelve with revision B's
  two), with the three throughput figures at their targets, the mutant bars and 100% line and branch
  coverage at both levels, all in CI.
- Constraints by level and mode, scan chains stitched by location at both levels, the make targets of
  every stage to GDS (`flow/backend.mk`), the hand-off views (`make handoff`) and `make signoff`,
  which builds both revisions, runs `signoff` on the four configurations and the project's own
  checks, and fails on any failure without a row in `signoff/pending`.
- The project's own checks ([checks/README.rst](checks/README.rst)), each seen to fail on a bad input
  (`tests/run_check_faults.py`, in CI).
- Revision B's RTL and bench as patches (`eco/`), its metal-only ECO scripts at both levels and their
  sign-off configurations.
- The two faults of the earlier RTL (`ae5ad3a`, above), with the bench case that shows the first.
- CI: `.ci/run` passed on clean clones of `2363a02` (18 min 58 s, beside r48's sign-off) and
  `8d48df9` (9 min 2 s, beside r51) with an empty HOME; later commits change only documents (the
  document check passes on them).

## Open

Each is a row in [signoff/pending](signoff/pending) or listed here.

- A layout of the current RTL (`52ce8e2`) and flow (`8d48df9`) through sign-off at all four
  configurations, from one clean `make signoff`, with the hand-off of both revisions from it. r48's
  top (RTL `ae5ad3a`) failed `rtl` and `electrical`; both causes are mended (Status) but neither
  mend has been judged by `signoff` on a finished layout. The electrical mend makes the flow see the
  scan-enable nets, and in r51 the pipe's ECO then repaired them on the routed pipe and its routes
  did not converge (181 violations after round 1, all in one region of the intake; round 2 worse), so
  r51 was stopped. Next: repair those nets before detailed routing with a margin for their routed
  length, or keep them constant in the flow and give the last ECO round a step for the few pins over
  the limit, judged at the route stage before another clean run. From an empty build folder a clean
  run takes longer than one session (r51's pipe had not ended after 4 h 19 min). `ccs_top_b` has
  not been signed off on any layout of the current RTL.
- Scripts and patches of ECOs: none became unneeded with the current RTL. Revision B's edits
  (`flow/eco_b_pipe.tcl`, `flow/eco_b_top.tcl`) find their gates by structure and run in `make
  signoff`; revision B's RTL patch applies to the current RTL (`make rev-b-function` passed at
  `8d48df9`).
- Idle power: 22.81% at TT on r48's layout (22.43% on r44's) against 15%, missed after three attempts (the one-hot threshold
  read in r09, registered root-gate enables and cloned gates in r12 and r14, and r32's RTL gating of
  the registers that idle does not need, projected to about 19.6%). The cause is measured (r32): the
  clock tree ahead of the gates and the top's own cells, which idle at 54% of their full load.
- The skew allowed between the `clk` and `axi_clk` pins: the integration notes (Clocks) now give it
  from r48's top, provisional because that top is not signed off: `axi_clk` may arrive up to 34.2 ps
  after `clk` (setup from `axi_clk` to `clk` at SS, `request_addr[7]_reg` to `response_rdata[9]_reg`)
  and up to 10.2 ps before it (hold from `axi_clk` to `clk` at FF, `request_wdata[23]_reg` to
  `cfg_wdata[23]_reg`), by `flow/clock_pair_slack.tcl` at SS and FF. To be taken again from the
  signed-off top.
- Mutants that survive the bench: at the top four of 30 and one control mutant of 20, at the pipe one
  of 30 (both bars pass). The survivors are the reset term of the vote pipeline's `sample_ready`, a
  clock gate's scan-enable term, an inverted write clock of a vote bank, the bank-read decode of the
  vote's side slot and the register file's request toggle (top), and the reset term of the candidate
  buffer's gate enable (pipe). Each was traced from its changed line to the ports, and no better test
  was written, because none of them changes a port of `ccs_top` under a legal input in functional
  mode: the first four and the toggle change only state that no output reads in that cycle (a FIFO
  take with no sample valid, a bank written half a cycle early whose word is forwarded, a bank read
  that nothing uses, a flag cleared before the register file leaves reset), and the scan-enable term
  acts only while `scan_en` is 1. The pipe's survivor leaves the candidate fields at their old values
  after `rst_n` while `cand_valid` is low, which the interface does not define and the merge ignores.
  This rests on reasoning over the RTL and on random lockstep simulations of each mutant against the
  RTL (up to 4,000,000 cycles a seed, none differing at a port), which are not proofs; signoff's own
  proofs gave no verdict for four of them.
- Repeatability between machines: on one machine r44 repeated r42 byte for byte at the committed
  thread counts; whether a replaced machine does is not known.
- The pipe's first ECO round makes its intake's slot-select paths worse before the later rounds mend
  them (r42: -48.7 ps before round 1, -164.7 after it, +3.0 after round 3).
- The flow's route, ECO-route and finish sessions read the SDC before their extraction, so at the top
  they print setup about 45 ps worse than sign-off reads. Only the ECO stage reads it on the wires.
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
