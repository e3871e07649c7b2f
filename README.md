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

The picture shows the placed top of run r10: the four pipes (green) along the south edge, the two
history memories (dark) in the west column, and the top band's logic along the north edge, with
spare cells in red. The placed pipe is in [doc/images/ccs_pipe_placed.png](doc/images/ccs_pipe_placed.png).

## Targets and results

Every figure below comes from commit `f8074d1` (RTL, bench and flow as in later commits), from the
run named in the last column; the run records are in [runs/](runs/index.rst). Placed figures use
ideal clocks and estimated parasitics, hold is before any hold repair, and the top's figures rest on
the pipe's placed views and the typical-only fakeram models, so they are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample decisions per cycle x 1000, lowest pipe, sustained | 1000 | 1000 | bench test=workload (CI) |
| Vote updates per cycle x 1000, lowest pipe, sustained | 1000 | 1000 | bench test=workload (CI) |
| Samples dropped in the sustained window | 0 | 0 | bench test=workload (CI) |
| Bench runs on RTL, each level | all pass | 10 of 10 | `signoff --only bench` (CI) |
| Mutants caught, all / control | 85% / 70% | top 26 of 30 / 19 of 20, pipe 29 of 30 / 20 of 20 | r07, CI |
| Constraints, early run on each level | pass | sdc, constrained, exceptions pass | `signoff --early` (CI) |
| Placed setup WNS at SS, pipe | -47 ps or better | +87.8 ps | r10 |
| Placed setup WNS at SS, top | -47 ps or better | +3.5 ps | r10 |
| V4 result register setup slack at SS | 80 ps | 154.2 ps | r10 |
| Partition starting utilization | 54% | 53.9% | r10 |
| Channels between partitions | at most 12 um | 11.23 um (10.06 um beside the history column) | r10 |
| SLVT share of cells, placed | at most 35% | pipe 9.4%, top 12.9% | r10 |
| Spare cells, share of cell area | at least 3% | pipe 3.48%, top 3.48% | r10 |
| Spare gates within 10 um of the V4 replace logic | at least 30 | 66 | r10 |
| Idle standard-cell power against full load | at most 15% | 11.3% at TT over a 65,536-cycle sweep period (16.95% at SS, 18.6% over the bench's 700-cycle period), synthesized pipe, no clock tree | r09 |
| Cells, four pipes and the top | about 104,000 (customer's estimate) | 188,271 at synthesis, K = 8 | r10 |
| Setup WNS at SS after the clock tree and repair (trial) | 0 | pipe -87.3 ps, top -53.8 ps | r11 |
| Routing, DRC, LVS, IR drop, sign-off | SIGNOFF PASS | global routes without overflow; no detailed route finished | r11 |

## Status

Signed off: nothing. No level has been routed, so `signoff run` has not given a whole-run verdict.

Closed:

- the specification, interface, integration notes and review table (DR1 to DR19 and four cases of a
  second review), and the reference model with its proved 64-bit LFSR polynomial;
- the RTL of both levels at full size, with all 34 macros behind wrappers and K = 8;
- the self-checking bench (ten runs, 17 s of simulation) with the three throughput figures at their
  targets, and the mutant bars at both levels;
- constraints by level and mode, and the flow through placement at both levels, with placed timing
  inside 5% of the period and the floorplan, scan, spare and SLVT checks passing;
- CI: `.ci/run` passed on a clean clone of `f8074d1` in 12 minutes 48 seconds.

Open (each check that has not run on a final layout is a row in [signoff/pending](signoff/pending)):

- Clock tree, routing, GDS and the whole sign-off runs of both levels. Trial trees (r06, r11) leave
  -87.3 ps in the pipe, on the sampler's root-gate enable, and -53.8 ps at the top; both levels route
  globally without overflow, and no detailed route has finished. The next steps, from those runs:
  root-gate enables taken straight from a flop (sampler, vote and list gates), a clock delay per pipe
  at the top (the pipes' registers range from -36.6 to +52.3 ps against the top's), a shorter clock
  branch to the history memories (their data inputs miss hold by 166 ps at global route), port
  registers within 5% of the period of the mean arrival, and a check that cloning clock gates to
  their loads keeps the netlist equivalent.
- The idle power ratio is an estimate without the clock tree. It misses 15% at SS (16.95%), mostly
  on leakage, and over the bench's short sweep period.
- The design is 1.8 times the customer's estimate of 104,000 cells. The planned sizes in the
  specification were corrected from the first synthesis (r03); the die is 514.9 x 222.5 um instead of
  about 395 x 220 um.
- The top band's logic is placed in the west half of the band, beside the history memories and the
  register file, not above the boundary between pipes 1 and 2 as first planned, so the candidate buses
  of pipes 2 and 3 run up to about 400 um. They close in one cycle at placement.
- The scan shift simulation (`tests/scan/run.py`) passes on the back end's trial clock-tree
  databases but has no final layout to run on; flat timing across the hierarchy and the port-register
  skew check wait for routed levels; coverage is not yet in CI; revision B has not been started.

## Using the repository

Tools that the project needs, all installed on the build machine: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make,
Python 3 with NumPy (for `model/lfsr_poly.py`), and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is

    make -j 4 THREADS=6 SIGNOFF_CORES=4 ci

which runs the model's self-tests, the document check, `signoff run --only lock,design,bench,mutants`
on both levels, the flow through global placement of the pipe, `signoff run --early` on the placed
pipe and on the top's synthesized netlist, the floorplan and scan check, and the project's checks
against known bad inputs. `.ci/run` installs what it needs and calls it. At global placement the
floorplan check skips two items, which it prints as SKIP: cells inside macro halos (nothing is
legalized yet) and the spares (they are placed in the next stage); both are judged on the placed
databases (r10).

Flow targets: `make place-pipe`, `make abstract-pipe`, `make place-top`, `make check-floorplan`, and
the back-end stages in `flow/backend.mk` (`cts-pipe`, `route-pipe`, `final-pipe` and the same for the
top). Build outputs go to `build/`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural macro models |
| `tb/` | self-checking bench and `tb/pending` |
| `model/` | Python reference model and the LFSR polynomial proof |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, back-end stages |
| `checks/`, `tests/` | the project's own checks, the four-state simulation, test cases |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
