r31: revision B built by make on revision A's layouts, judged and handed off
============================================================================

Revision B's stages now run under ``make`` after revision A's: the pipe's ECO and finish, the pipe's
views, the top's ECO and finish around them, revision B's synthesis of each level, and the hand-off
of both revisions. This run tried that chain once on existing revision A data, without rebuilding
revision A, and ran ``signoff`` on both revision B levels.

Set-up
------

The build folder started as a copy of r28's: the top (``ccs_top``, routed by ``make`` and finished
from its second ECO round) and the pipe that it holds (``ccs_pipe``, the routed pipe of r23 before its
ECO stage, with its views), with r28's stamps and ``backend/``. The link from ``backend/top_views`` to
the pipe's views was pointed at the copy. Revision A's final databases, GDS and pipe views were marked
old with ``make -o``, so that no revision A stage ran. Every figure below comes from that pipe and
that top, with the flow of commit ``7e5f11e`` and ``ROUTE_THREADS=3 BACKEND_THREADS=3 HANDOFF_THREADS=3`` and
``signoff -j 3``.

The pipe of record built by ``make`` with its ECO stage (r29) had no ``6_final.odb`` during this run,
so revision B was not made on it. Its synthesized netlist is byte for byte r23's, so the pipe's ECO
script finds its cells by the same names.

Build
-----

``make BUILD=hc ROUTE_THREADS=3 BACKEND_THREADS=3 -o ... eco-b-top rev-b-synth-pipe rev-b-synth-top`` ran
every revision B stage in order, without a stop. Both ECO scripts found the cells of r24 and r27 and
printed the same lines::

    eco_b: ~count_within term _14852_, age term _38506_, loads _44284_/B and _69829_/A1
    eco_b: spares spare_grid148_nand2x1 at 5.9 um and spare_grid158_nand2x1 at 6.8 um
    eco_b: 6 nets routed again
    eco_b: detailed route left 0 violations
    ...
    eco_b: flag flop spare_status_0_flop, QN net spare_status_0_qn, 31.5 um from epoch_done_status_reg
    eco_b: 12 spare gates and 1 spare flop used, 26 nets touched
    eco_b: 26 nets routed again
    eco_b: detailed route left 0 violations

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 3 threads
     - Result
   * - pipe ECO
     - 38 min
     - 5 violations after the first pass, 0 after the second
   * - pipe finish
     - 6 min
     - 0 antenna violations; setup -55.7 ps (TNS -158.1 ps) at SS, hold -3.2 ps at FF, as revision A's
       finish of the same pipe
   * - pipe views
     - 2 min a view
     - LEF equal to revision A's; each Liberty model differs from revision A's only in the clock pin's
       largest tree delay, by 0.002 ps (336.21271 to 336.21060 ps at SS)
   * - top ECO
     - 38 min
     - 111, 2, 1 and 0 violations after the four passes (r27 at 8 threads: 3 passes, 10 min)
   * - top finish
     - 7 min
     - 0 antenna violations; setup -21.2 ps (TNS -29.0 ps) at SS, hold +4.6 ps at FF; revision A's
       finish read -21.1 ps (TNS -29.8 ps) and +4.6 ps
   * - synthesis of revision B
     - 1 min (pipe), 30 s (top)
     - netlists for the equivalence proofs

The pipe's models differ from revision A's by a rounding of the clock tree's delay, so revision B's
top is now judged with revision B's own pipe views, as the flow builds it. The new check that
revision B's pipe LEF equals revision A's stopped the top's ECO on a copy of the LEF with its
``SIZE`` changed (``... differ: byte 164, line 11``), and let it run on the real one.


Sign-off
--------

Both levels were judged with every check but the function group (bench, coverage, mutants, gatesim),
macros, grid, power, ir and drc, which were left out to fit the time, in folders of their own::

    signoff run signoff/ccs_pipe_b.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,
      placement,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
      exceptions,levels,goals,record -j 3 -D rev_b=hc/rev_b -D netlist_dir=hc/rev_b/synth_ccs_pipe
      -D layout_dir=hc/rev_b/ccs_pipe -D a_layout_dir=hc/ccs_pipe --out hc/signoff/ccs_pipe_b

and the same for ``ccs_top_b`` with its folders and ``pipe_b_dir``. The pipe's run took 19 minutes and
the top's 23. Their last lines::

    SIGNOFF FAIL ccs_pipe_b (not signed off): 16 passed; failed: slack, clocks, electrical, goals,
      record; not applicable: antenna, levels; not run: bench, coverage, mutants, gatesim, macros, grid,
      power, ir, drc, rebuilt, faults
    SIGNOFF FAIL ccs_top_b (not signed off): 16 passed; failed: equiv, slack, clocks, levels, goals,
      record; not applicable: antenna; not run: bench, coverage, mutants, gatesim, macros, grid, power,
      ir, drc, rebuilt, faults

The metal-only rules hold at both levels. ``frozen`` passes placement, base layers, clock tree, pins,
outline and ports against revision A's ``6_final.odb`` with 0 changes, and the goals give 0 cells
added, removed, resized or moved, with 6 nets rerouted in the pipe (at most 20) and 26 in the top (at
most 40). ``routing`` and ``lvs`` pass at both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ccs_pipe_b``
     - ``ccs_top_b``
   * - equiv
     - PASS: 214 outputs, 8,988 registers, 884 macro inputs
     - ERROR: 42 outputs and 1,286 macro inputs proved, ``spare_grid84_flop`` undecided (1 of 5,241), as
       in revision A's run of r28
   * - rtl
     - PASS: 214 outputs, 8,993 registers
     - PASS: 5,291 of 5,300 registers proved, the rest over 64 random runs of 20,000 cycles
   * - slack, setup at SS
     - -55.68 ps on 3 endpoints (``u_intake.queue_low[2]_reg`` to ``valid1_reg``), 158.1 ps in all
     - -21.20 ps on 2 endpoints (``request_addr[3]_reg`` to ``response_rdata[8]_reg``), output
       -5.43 ps (``u_pipe0/scan_out[5]``)
   * - slack, hold at FF
     - -3.17 ps on 16 endpoints (ring macro write data)
     - -0.95 ps (``time_base[0]``)
   * - clocks
     - slew 93.7 ps at TT on 27 of 9,193 pins; port skew passes (28.4 ps)
     - slew 115.1 ps at TT on 23 of 5,313 pins; port skew 55.6 ps on ``cfg_wdata[108]_reg``
       against 47.15 ps
   * - electrical
     - slew over 320 ps on 32 pins at SS (worst 341.2 ps), 27 at TT, 29 at FF
     - PASS
   * - levels
     - N/A
     - FAIL: no run of its own has judged the pipe's GDS
   * - goals
     - ERROR: the three bench figures were not measured (function group left out)
     - the same
   * - record
     - ERROR: ``runs/signoff.csv`` has no row for ``ccs_pipe_b``
     - the same for ``ccs_top_b``

Every timing and clock miss is revision A's. The pipe here is r23's before its ECO stage, whose own
finish reads the same -55.7 ps and -3.2 ps, and its 27 spare flops' clock slew is the r23 row's.
Revision A's top of r28 read -21.06 ps of setup, -5.57 ps at the output and -0.84 ps of hold in its
run, so the top's edit and revision B's pipe views moved these by 0.14 ps, 0.14 ps and 0.11 ps. The
``levels`` failure follows from the pipe's partial run: its ``report.json`` holds no digest of the
pipe's GDS (drc was not run there), so the top's run does not count it as a run on that GDS.


Hand-off
--------

``make handoff-b handoff-a`` (``HANDOFF_THREADS=3``) wrote all 44 files in r31's build folder, from
revision B's layouts of that run and from revision A's top of r28 and the pipe that it holds (r23
before its ECO stage): 11 minutes for revision B and 10 for revision A. Every header check passed,
and each pipe view equalled the one that its revision's top was built with.

.. list-table::
   :header-rows: 1

   * - Files
     - Revision A
     - Revision B
   * - pipe SPEF (each corner)
     - 48,100 nets
     - 48,102 nets (the two new ECO nets)
   * - top SPEF (each corner)
     - 27,175 nets
     - 27,187 nets (the 12 outputs of the spare gates)
   * - top Liberty at SS, TT, FF
     - setup WNS -0.2, 110.6, 170.3 ps; hold WNS 13.1, -4.7, -7.7 ps
     - setup WNS -0.3, 110.6, 170.3 ps; hold WNS 13.0, -4.6, -7.7 ps
   * - LEF and SDC
     - written
     - equal to revision A's at both levels

The Liberty models of the two revisions differ slightly at both levels: the pipe's only in the clock
pin's largest tree delay (0.002 ps), the top's in 1,153 table values of the slow model, by about
0.1 ps.

What failed or was not run
--------------------------

* A later ``--only power,ir`` run on the pipe passed: 85.8 mW, IR drop 0.568% against 1.0%. The
  function group, macros, grid and drc were not run on either level, nor power and ir on the top, so
  neither is a whole sign-off run. ``make rev-b-function`` (eco/README) is the only simulation of revision B's RTL.
* ``goals`` and ``record`` fail in both runs only because of that: the bench figures were not measured,
  and ``runs/signoff.csv`` gets revision B's rows from the first run with ``--record``, as ``make
  signoff`` gives it.
* ``make signoff`` itself was not run: it rebuilds revision A, which takes hours. Its recipe was read
  with ``make -n``, which lists revision A's stages, then revision B's, the four ``signoff run`` lines
  and the hand-off in that order. With the present ``signoff/pending`` it will stop at ``ccs_pipe_b``,
  because revision B's configurations have names of their own and no pending rows.
* The paths through the spare gates were not timed on their own. Every failing endpoint of both runs
  is one of revision A's, so those paths meet timing at SS and FF, but their slack was not read (r24
  gave +16.4 ps for the pipe's).
* No scan shift, four-state or flat timing check ran on revision B's netlists; ``make signoff`` runs
  the project's own checks on revision A only.
* The pipe of record (r29) had no final database during the run, so revision B was not made on it.
* In this folder, ``make -o`` on revision A's final files alone was not enough: a later ``make
  handoff`` rewrote the copied stamp of the pipe's route stage (its settings carry the thread count,
  8 in r28 and 3 here) and started the pipe's ECO again. It was stopped within a minute, before it
  wrote anything but its log, which overwrote the first ECO's log; the lines above come from make's
  own output. The stamp was restored from r28, and the hand-off ran with ``-o`` on every revision A
  stage and on revision B's finished files as well.
* The whole of ``make ci`` was not run on this branch. Its document and model steps (``make ci-docs
  ci-model``) passed, and ``make -n ci`` lists no revision B target.

