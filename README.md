# Vyatka-CCS congestion-culprit sampler

The congestion-culprit sampler watches the dequeue descriptors of a 12.8 Tb/s switch's four egress
pipes and finds the flows that fill congested queues. Each pipe samples congested traffic in
proportion to bytes, keeps the last four samples of every queue in ring memories, and votes byte
counts into a hashed table. Counts that pass the top-k floor go to the top band, which keeps a sorted
list of the K heaviest flows, copies it into a history memory at the end of every epoch, and serves
software over AXI4-Lite. The block is built in ASAP7 at 1.06 GHz as two levels: `ccs_pipe`, hardened
once and placed four times, and `ccs_top`, which holds the top band, the two history memories and the
four pipes.

![ccs_top placed](doc/images/ccs_top_placed.png)

The picture shows the placed top of commit `b4ea994` (r13): the four pipes (green) along the south
edge, the two history memories (dark) in the west column, and the top band's logic along the north
edge, with spare cells in red. The placed pipe is in
[doc/images/ccs_pipe_placed.png](doc/images/ccs_pipe_placed.png). Both pictures are drawn by
`flow/layout_picture.py` from the placed databases.

## RTL freeze

The RTL is frozen at commit `b4ea994`, which takes every root clock gate's enable from registers
(r12). Later RTL changes need a reason from a report, a review or a failing test, named in the commit
and in the run record.

## Targets and results

The RTL of every figure below is that of `b4ea994`; the flow is that of the commit that carries this
README unless the run record says otherwise. Placed figures use ideal clocks and estimated
parasitics, with hold before any hold repair. Clock-tree figures use estimated parasitics. No level
has a routed database yet, so nothing here has been extracted from wires or signed off.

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
| Setup WNS at SS after the clock tree and repair, top | 0 | -33.1 ps (AXI read crossing), hold -12.9 ps at FF; tree against the pipe's clock-tree views | r13, third tree |
| V4 result register setup slack at SS, placed | 80 ps | 192.7 ps | r12 |
| Pipe clock skew at SS, clock tree | - | 64.6 ps (315.1 to 379.7 ps insertion) | r12 |
| Pipe port registers from the mean clock arrival at SS | 47.2 ps (5% of the period) | +30.1 ps | r12 |
| axi_clk against clk registers at the top | within 30 ps | -3.2 ps (tree against the pipe's clock-tree views) | r13, third tree |
| Top clock skew at SS, clock tree | - | 198.4 ps (582.2 to 780.6 ps insertion) | r13, third tree |
| Partition starting utilization | 54% | 53.9% | `make check-floorplan` on r12 |
| Channels between partitions | at most 12 um | 11.23 um (10.06 um beside the history column) | `make check-floorplan` on r13 |
| SLVT share of cells, placed | at most 35% | pipe 8.4%, top 13.8% | r12, r13 |
| Spare cells, share of cell area | at least 3% | placed pipe 3.48%, top 3.50%; pipe after the tree 3.22% | `check-floorplan`, `checks/spares.py` |
| Spare gates within 10 um of the V4 replace logic | at least 30 | 65 | `make check-floorplan` on r12 |
| Idle standard-cell power against full load | at most 15% | whole block with clock trees (first top tree of r13, wires from placement): 22.20% at TT, 24.97% at SS; synthesized pipe without a tree: 10.92% at TT; 65,536-cycle sweep period | `checks/power_ratio.py` (checks/README.rst), r12 |
| Cells, four pipes and the top | about 104,000 (customer's estimate) | 191,309 at synthesis (pipe 43,263, top 18,257), K = 8 | r12 |
| Routing, DRC, LVS, IR drop, sign-off | SIGNOFF PASS | no detailed route finished (the pipe's was stopped at 6,546 violations after 9 of 20 passes) | r13 |

## Status

Signed off: nothing. No level has a routed database, so `signoff run` has not given a whole-run
verdict at either level.

Closed:

- the specification, interface, integration notes, hand-off document and review table, and the
  reference model with its proved 64-bit LFSR polynomial;
- the RTL of both levels at full size, with all 34 macros behind wrappers and K = 8, frozen at
  `b4ea994` with every root gate's enable taken from registers;
- the self-checking bench (ten runs) with the three throughput figures at their targets, the mutant
  bars and 100% line and branch coverage at both levels, all in CI;
- constraints by level and mode, the flow through placement at both levels, scan chains stitched by
  location at both levels (ten pipe chains of up to 920 flops, the top's nine of up to 651, one on
  axi_clk), and the pipe's clock tree meeting setup and hold at SS and FF with its port registers
  within 30.1 ps of the mean;
- the make targets of every stage to GDS (`flow/backend.mk`), the hand-off views
  (`make handoff`, [doc/handoff.rst](doc/handoff.rst)) and `make signoff`, which runs `signoff` on
  the pipe and then the top and the project's own checks, and stops on any failure without a row in
  `signoff/pending`;
- the project's own checks ([checks/README.rst](checks/README.rst)): SLVT share, spares, idle power
  ratio, port-register and cross-level insertion, flat timing across the hierarchy, the four-state
  reset simulation and the scan shift simulation, each seen to fail on a bad input
  (`tests/run_check_faults.py`, in CI);
- CI: `.ci/run` passed on a clean clone of `7e16ed5` with an empty HOME (later commits change only
  documents, records and the pending list).

Open (each is a row in [signoff/pending](signoff/pending) or listed here):

- Detailed routing, GDS, the routed views, the ECO on a routed database and the whole sign-off runs
  of both levels in both modes. The pipe's detailed route converges slowly (46,168 violations after
  its first pass, 6,546 after its ninth, about twice the trial layout's at every pass, 10 to 14
  minutes a pass at 12 threads) and was stopped; global routing with wider M2 and M3 margins stayed in
  overflow, and a routability-driven placement did not help global routing (r13). The cause of the
  pipe's local congestion has not been found.
- The top's clock tree (r13) was built against the pipe's clock-tree views. With the scan nets
  buffered before the tree and the pipes' delay chains beside their buffers it misses setup by 33.1
  ps on the AXI read crossing and by up to 20 ps on scan ports, and has 198.4 ps of skew among its own
  registers. The first tree, routed globally, missed hold by 229 ps on the pipes' outputs. The tree
  has to be built again against the routed pipe.
- Idle power misses 15% by far once the clock trees are in: 22.20% at TT and 24.97% at SS for the
  whole block on the clock-tree databases (18.64% and 21.35% for a pipe alone). The tree's
  buffers ahead of the clock gates toggle in idle, which the synthesized netlists (10.92% at TT) did
  not show. Gating closer to the root, or a tree with fewer stages ahead of the gates, is needed.
- Flat timing, the port-skew check between levels and the idle power on final netlists wait for the
  routed levels; their scripts have run on the trial databases only (checks/README.rst).
- The design is 1.8 times the customer's estimate of 104,000 cells. The planned sizes in the
  specification were corrected from synthesis; the die is 514.9 x 222.5 um instead of about 395 x
  220 um.
- The ECO stage (`make eco-pipe`, `eco-top`) is written but not yet usable: on the trial top of r11
  its incremental global route stopped with overflow after the repair added or resized 782 cells
  (r15).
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
