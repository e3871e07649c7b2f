# Vyatka-CCS congestion-culprit sampler

The congestion-culprit sampler watches the dequeue descriptors of a 12.8 Tb/s switch's four egress
pipes and finds the flows that fill congested queues. Each pipe samples congested traffic in
proportion to bytes, keeps the last four samples of every queue in ring memories, and votes byte
counts into a hashed table. Counts that pass the top-k floor go to the top band, which keeps a sorted
list of the K heaviest flows, copies it into a history memory at the end of every epoch, and serves
software over AXI4-Lite. The block is built in ASAP7 at 1.06 GHz as two levels: `ccs_pipe`, hardened
once and placed four times, and `ccs_top`, which holds the top band, the two history memories and the
four pipes.

![ccs_pipe routed](doc/images/ccs_pipe_routed.png)

The picture shows the routed pipe of r19 (RTL `b4ea994`, built by `make` at `708f280`; the detailed
route ended with no violation after 14 passes, and signoff's routing, drc and lvs checks pass). It is
drawn by `flow/route_image.py` from the finish stage's GDS. The placed top of r13 is in
[doc/images/ccs_top_placed.png](doc/images/ccs_top_placed.png) and the routed top of r16 in
[doc/images/ccs_top_routed.png](doc/images/ccs_top_routed.png); both pictures draw every layer pale, so the power straps dominate them.

## RTL freeze

The RTL is frozen at commit `b4ea994`, which takes every root clock gate's enable from registers
(r12). Later RTL changes need a reason from a report, a review or a failing test, named in the commit
and in the run record.

## Targets and results

The RTL of every figure below is that of `b4ea994`; the flow is that of the commit that carries this
README unless the run record says otherwise. Placed figures use ideal clocks and estimated
parasitics, with hold before any hold repair. Clock-tree figures use estimated parasitics. Routed
figures are those of the pipe of r19 and the top of r16, timed on their extracted wires: the
`signoff run` of each level recorded in [runs/signoff.csv](runs/signoff.csv) (the pipe's of r19, the
top's of r17 on the r16 layout), and the flow's own timing and skew with the SPEF, since until commit
`96928b0` the flow's routed timing had no wires at all. The top of r16 was built around the pipe of
r16, whose capped route had 2,812 violations; the top has not yet been built around the pipe of r19.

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
| Setup WNS at SS after the clock tree and repair, top | 0 | -28.3 ps, hold +0.3 ps at FF; tree against the pipe's clock-tree views | r16 |
| Setup and hold after routing, pipe (SS / FF) | 0 / 0 | setup -138.0 ps (threshold entry to the I1 compare), hold -75.7 ps (the entries' scan paths), signoff and the finish stage alike; r16: -185.0 ps and -12.3 ps | r19 |
| Setup and hold after routing, top (SS / FF) | 0 / 0 | setup -67.8 ps, hold -140.3 ps (signoff, with the routed pipe's corrected views) | r16 layout, r17 |
| Detailed-route violations | 0 | pipe 0 after 14 passes (72 min at 8 threads; r16: 2,812 after 13, capped); top 2 after 21 passes (capped) | pipe r19, top r16 |
| V4 result register setup slack at SS, placed | 80 ps | 192.7 ps | r12 |
| Pipe clock skew at SS, clock tree | - | 64.6 ps (315.1 to 379.7 ps insertion) | r12 |
| Pipe port registers from the mean clock arrival at SS | 47.2 ps (5% of the period) | +30.1 ps | r12 |
| axi_clk against clk registers at the top | within 30 ps | -4.6 ps (tree against the pipe's clock-tree views) | r16 |
| Pipe clock skew at SS and FF, routed | - | 249.1 ps (275.5 to 524.6 ps insertion, mean 353.5) at SS, 154.4 ps at FF; every register over 450 ps is a threshold entry's, whose gate drives it without a tree | r19, `flow/skew.tcl` |
| Pipe clock slew at TT, routed | 60 ps | 489.6 ps on 2,608 of 9,197 register clock pins (the threshold entries) | r19, signoff clocks |
| Pipe port registers from the mean clock arrival at SS, routed | 47.2 ps | 57.4 ps early (cfg_rdata[7]_reg, 212 of 639 over), signoff clocks; r16: -31.7 to +39.2 ps | r19 |
| Top clock skew at SS, routed | - | 366.3 ps (399.2 to 765.5 ps insertion), 295.7 ps at FF; the tree's root stood in a channel | r16 layout, r17, `flow/skew.tcl` |
| Pipes' registers against the top's clk registers, routed | within 30 ps | 44.1 to 62.0 ps ahead at SS | r16 layout, r17, `checks/port_skew.tcl` |
| axi_clk against clk registers at the top, routed | within 30 ps | 19.7 ps ahead (means 571.4 and 591.1 ps at SS) | r16 layout, r17, `flow/skew.tcl` |
| Top clock skew at global route, tree kept in the band (trial) | - | band registers within about 40 ps (sample of 149); setup -47.6 ps, hold -12.6 ps at FF before repair | r17 trial |
| Partition starting utilization | 54% | 53.9% | `make check-floorplan` on r12 |
| Channels between partitions | at most 12 um | 11.23 um (10.06 um beside the history column) | `make check-floorplan` on r13 |
| SLVT share of cells | at most 35% | placed pipe 8.4%, top 13.8%; routed pipe 7.47% (r19), top 11.28% (r16 layout) | r12, r13; r17, r19, `checks/slvt.py` |
| Spare cells, share of cell area | at least 3% | placed pipe 3.48%, top 3.50%; routed pipe 3.21% (r19), top 3.02% (r16 layout) | `check-floorplan`; r17, r19, `checks/spares.py` |
| Spare gates within 10 um of the V4 replace logic | at least 30 | 65 | `make check-floorplan` on r12 |
| Idle standard-cell power against full load | at most 15% | whole block, routed netlists with their SPEF: 29.69% at TT, 32.59% at SS (default 700-cycle sweep period); 22.04% and 24.76% over a 65,536-cycle sweep period; a pipe alone 26.91% and 18.70% at TT | r16 layouts, r17, `checks/power_ratio.py` |
| Cells, four pipes and the top | about 104,000 (customer's estimate) | 191,309 at synthesis (pipe 43,263, top 18,257), K = 8 | r12 |
| Sign-off, pipe | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, routing, drc and lvs among them (they report FAIL only because their r16 rows were still pending, removed since); slack (setup -138.0 ps at SS, hold -75.7 ps at FF, pulse width -96.8 ps), clocks (slew 489.6 ps, port skew 57.4 ps) and electrical (3,156 pins over 320 ps at SS) open | r19, `signoff run signoff/ccs_pipe.toml --record` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass (crossings among them); drc (116 markers, all inside pipes 0 and 3) and levels (the pipe's run fails) fail; macros, routing, ir (VSS 16.0%, VDD 2.72%), lvs, slack (setup -67.8 ps at SS, hold -140.3 ps at FF), clocks and electrical stay open under their rows | r16 layout with the pipe's corrected views, r17, `signoff run signoff/ccs_top.toml --record` |
| Scan shift through every chain, routed netlists | pass | pipe 10 chains of 919 and 920 pass (r16 and r19), top 9 own chains (651 or 652, and 104 on axi_clk) pass (r16 layout) | r17, r19, `tests/scan/run.py` |
| Flat timing across the hierarchy, routed | 0 / 0 | setup -185.0 ps at SS, hold -140.3 ps at FF; 6 of 6 mode and corner runs fail | r16 layouts, r17, `checks/flat_timing.tcl` |

## Status

Signed off: nothing. Both levels have had a routed database and a GDS, and `signoff run` has given a
whole-run verdict on each, in both modes and at every corner: SIGNOFF FAIL for the pipe (r16, and r19
with a route free of violations) and for the top (r17, the layout of r16 read with the routed pipe's
corrected views). Every failed check is a row in [signoff/pending](signoff/pending) with its figure;
the pipe's routing, drc and lvs pass since r19, and their rows are gone. The top's `crossings` check
passes now that the configuration declares `clk` and `axi_clk` related.

Closed:

- the specification, interface, integration notes, hand-off document and review table, and the
  reference model with its proved 64-bit LFSR polynomial;
- the RTL of both levels at full size, with all 34 macros behind wrappers and K = 8, frozen at
  `b4ea994` with every root gate's enable taken from registers;
- the self-checking bench (ten runs) with the three throughput figures at their targets, the mutant
  bars and 100% line and branch coverage at both levels, all in CI;
- constraints by level and mode, the flow through placement at both levels, scan chains stitched by
  location at both levels (ten pipe chains of up to 920 flops, the top's nine of up to 651, one on
  axi_clk), clock trees at both levels, and a first detailed route, fill and GDS at both levels
  (r16);
- the make targets of every stage to GDS (`flow/backend.mk`), the hand-off views
  (`make handoff`, [doc/handoff.rst](doc/handoff.rst)) and `make signoff`, which runs `signoff` on
  the pipe and then the top and the project's own checks, and stops on any failure without a row in
  `signoff/pending`;
- the project's own checks ([checks/README.rst](checks/README.rst)): SLVT share, spares, idle power
  ratio, port-register and cross-level insertion, flat timing across the hierarchy, the four-state
  reset simulation and the scan shift simulation, each seen to fail on a bad input
  (`tests/run_check_faults.py`, in CI);
- the pipe's detailed route: no violation after 14 passes (r19), after five attempts; the fifth
  sets the M5 straps 4.32 um apart and takes the trees out under clock gates of at most 24 registers;
- CI: `.ci/run` passed on a clean clone of `b28942a` with an empty HOME (13 min 37 s); the later commits change only the README.

How the layouts of record were made:

- pipe (r19): `make route-pipe THREADS=8 BACKEND_THREADS=4 ROUTE_THREADS=8`, then `make final-pipe
  views-pipe skew-pipe` with the same settings, from an empty build folder at `708f280`. Placement,
  clock tree and route repeat exactly at these thread counts; the committed default `ROUTE_THREADS`
  of 12 would route another layout.
- top (r16): `flow/cts.tcl` of `ae3a84d` against the pipe's clock-tree views of r16, `flow/route.tcl`
  without repair at global route (`GRT_REPAIR=0`, 4 threads, cap 20), then `flow/finish.tcl` with
  the routed pipe's LEF and GDS of r16. That build folder went with the machine that held it, and the
  top has not been built with `make` around the pipe of r19.

Open (each is a row in [signoff/pending](signoff/pending) or listed here):

- The threshold array's clocks. The pipe routes clean only without trees under the 128 threshold
  entries' gates (r19), and then those 2,560 registers' clocks fail slew (489.6 ps at TT against 60),
  pulse width and skew, and their late launch gives the pipe's worst setup path (-138.0 ps at SS) and
  its hold misses. With every tree back on the 4.32 um grid (r20, stopped after two passes) the first
  passes left 31,897 and 12,963 violations, 49% of the second pass's in the array's patch again. The
  array needs a clock structure that is both routable and within the slew limit.
- Timing: signoff reads the routed pipe of r19 at -138.0 ps of setup at SS and -75.7 ps of hold at FF,
  and the top of r16 at -67.8 ps and -140.3 ps. The ECO stage (`make eco-pipe`, `eco-top`) now keeps
  the router's patches and routes the nets beside changed cells again (r19). On the routed pipe its
  repair closed setup and hold on its own estimate (771 hold buffers, 332 cells resized), but the
  detailed route of the 21,305 nets it reopened started at 47,352 violations and had not ended when
  this was written; no ECO has yet given a layout that was signed off.
- The top's tree of r16 spreads over 366 ps at SS with its root in a channel. The tree kept in the band
  (`d88b7bb`), built against the routed pipe of r19, puts every pipe copy's registers within 13 ps of
  the top's clk registers after the tree (478.8 to 659.2 ps at SS, estimated) and reached global route
  without overflow (-147.0 ps of setup and -121.6 ps of hold at FF before repair); the top has still to
  be routed in detail around the pipe of r19.
- The top's VSS drop of 16% was a row rail without vias beside the pipes (fixed in the floorplan by
  `fc0a030`, not yet in a routed top); its VDD drop of 2.72% is the pipes' current through the top's
  M7 straps and is not yet addressed.
- Idle power misses 15% by far once the clock trees are in (rows in `signoff/pending`); the tree's
  buffers ahead of the clock gates toggle in idle.
- Flat timing and the top's port-skew check fail on the routed layouts (r17); the scan shift
  simulation passes on them.
- The design is 1.8 times the customer's estimate of 104,000 cells. The planned sizes in the
  specification were corrected from synthesis; the die is 514.9 x 222.5 um instead of about 395 x
  220 um.
- Revision B has not been started.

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

Flow targets: `make place-pipe`, `make abstract-pipe`, `make place-top`, `make check-floorplan`, the
back-end stages in `flow/backend.mk` (`scan-pipe`, `cts-pipe`, `route-pipe`, `eco-pipe`,
`final-pipe`, `views-pipe`, `skew-pipe` and the same for the top), `make handoff` and `make signoff`.
Build outputs go to `build/`. Every stage is redone when the content of its inputs or its settings
change, not their dates. Routing runs at 12 threads (`ROUTE_THREADS`) and the other back-end stages
at 4 (`BACKEND_THREADS`); a stage repeats exactly only at the same thread count.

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
| `runs/` | run table and run records |
