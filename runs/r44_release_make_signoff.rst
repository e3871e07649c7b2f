r44: make signoff from a clean clone of 7003a36
================================================

r44 is the sixth ``make signoff`` end to end, from a clean clone of ``7003a36`` (the first build with
the top's ECO clock changes of ``a1f9d51``, ``3ceabed`` and ``7003a36``, tried in r43) with an empty
build folder, on the machine of r42::

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -k -j4 SIGNOFF_CORES=6 signoff        # 01:55:14 to 06:12 UTC, exit 0

Beside it ran, for parts of its time: trial T43's last ECO rounds, finish, partial sign-off and flat
timing on r42's routed top (r43), CI's ``.ci/run`` on a clean clone of ``7003a36`` (passed in 11 min
51 s), and a trial fourth ECO round on T43's top (below). Two earlier starts of this build (at
``a1f9d51`` and ``3ceabed``) were stopped within their pipe stages when r43 showed each commit's
fault; nothing of them is used.

Result
------

All four configurations give **SIGNOFF PASS**, the first clean build to do so: ``ccs_pipe`` (27
checks; setup +3.0 ps at SS, hold +7.4 ps at FF), ``ccs_pipe_b`` (28), ``ccs_top`` (28; +15.2 ps, +8.7
ps) and ``ccs_top_b`` (29; +16.3 ps, +6.2 ps). ``make``'s summary rows::

    signoff ccs_top        PASS             setup_slack_ns=0.015226 hold_slack_ns=0.008689 28 passed
    signoff ccs_pipe_b     PASS             setup_slack_ns=0.002988 hold_slack_ns=0.0074 28 passed
    signoff ccs_top_b      PASS             setup_slack_ns=0.016333 hold_slack_ns=0.00619 29 passed
    power_ratio ccs_pipe   FAIL, pending    22.43% idle standard-cell power above 15% of full load
    flat_timing both       FAIL, pending    -2.5ps 1 of 6 runs failed: func SS -2.5ps
    handoff                PASS             44 files in build/handoff/rev_a and rev_b

runs/signoff.csv holds the figures that the four runs recorded (``--record``).

Repeatability
-------------

This build repeats r42 exactly wherever their inputs are the same, on the same machine and at the
committed thread counts. MD5 sums, r44 against r42:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5 (both runs)
   * - ``ccs_pipe/5_place.odb``
     - ``93cf32ed268833a913cbcb90f86f800b``
   * - ``ccs_pipe/6_scan.odb``
     - ``4425988bebe8c4595282366554fecd23``
   * - ``ccs_pipe/7_cts.odb``
     - ``96141d40814cb19d5b55fa4d3be735f7``
   * - ``ccs_pipe/8_route.odb``
     - ``19c6c06982c48fe6ca4f5b7d6a333151``
   * - ``ccs_pipe/6_final.odb``
     - ``bb5eca6f4759ae01341aa4d520292a9b``
   * - ``ccs_top/5_place.odb``
     - ``5b7d92a47939a26f1f416be5b28bf79c``
   * - ``ccs_top/8_route.odb``
     - ``d71e643168eabdb09102436b1df228ef``

The pipe's ECO stage, whose script changed in text but not in what it does at the pipe
(``ECO_CLOCK_LAYERS`` and ``CLOCK_FAR_UM`` are off there), gave the same routed pipe. The top's ECO
rounds gave the same databases as trial T43's (``8_eco.odb`` ``fa247638f45bf3e16a46782260bec6c8``,
``8_eco3.odb`` ``4d506cb2ab5053c731bd4c96de08446f``), so r43's figures for the top are r44's. Whether
another machine repeats them is not known: r40 against r38 parted at the tree's mirroring on an earlier
machine (r40 record), before ``7ee27c2`` moved it.

Pipe
----

As r42 (the same databases): round 1 of the ECO read -164.7 ps, round 3 +3.0 ps. Sign-off:
``ccs_pipe`` SIGNOFF PASS, 27 checks, setup +2.99 ps at SS, hold +7.4 ps at FF; ``ccs_pipe_b``
SIGNOFF PASS, 28 checks.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - detailed route, extracted, SDC on the wires (read by ECO round 1; as r42)
     - -11.6
     - -11.2
   * - round 1: two far clock pins buffered, 242 cells, 486 nets and 4,026 neighbours
     - +23.4
     - +3.1
   * - round 2: 41 cells, 82 nets and 1,100 neighbours
     - +24.1
     - +6.2
   * - round 3: 10 cells, 19 nets
     - +24.0
     - +8.7

0 violations after every route. Sign-off of ``ccs_top``: **SIGNOFF PASS**, 28 checks (slack 36 of 36,
clocks 16 of 16, electrical 13 of 13, drc, lvs, routing, ir, equiv, mutants, levels and goals among
them); setup +15.2 ps at SS, hold +8.7 ps at FF. r42's failing pin, ``cfg_addr[39]_reg/CLK``, is now
driven by its own buffer; the worst clock-pin slew at TT is 37.6 ps (r43's partial run on the same
database; r42: 104.53 ps).

Revision B and own checks
-------------------------

``ccs_top_b``: **SIGNOFF PASS**, 29 checks, frozen 6 of 6 against revision A's routed top, equiv,
slack (setup +16.3 ps, hold +6.2 ps), clocks, drc and lvs among them. The edit's counts of spare cells
and rerouted nets were not read from this run's logs for this record.

Own checks (``make signoff``'s rows): four-state PASS, scan shift PASS (pipe 10 chains, top 9), port
skew PASS (top 16.5 ps), SLVT PASS (11.23%), spares PASS (3.19%), hand-off PASS (44 files in
``build/handoff/rev_a`` and ``rev_b``); idle power FAIL on its pending row (22.43% at TT, 25.18% at SS,
22.27% at FF, as r42: the same pipe, and the top's changes do not touch the idle load's cells) and
flat timing FAIL on its pending row (5 of 6 runs; function at SS -2.5 ps on ``core_rst_n_reg`` into
``u_pipe3/reset_n_reg``, the path that r45's trial step mends).
