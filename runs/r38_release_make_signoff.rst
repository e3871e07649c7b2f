r38: make signoff from a clean clone of 9a8fbcc, with the top's ECO script of 95481bd
=====================================================================================

r38 is the third ``make signoff`` end to end, started for release 1.0 from a clean clone of
``9a8fbcc`` (r37's fixes) with an empty build folder::

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -k -j4 SIGNOFF_CORES=6 signoff        # from 10:19:56 UTC

At 12:28:30 UTC, while the top was in its detailed route and before its ECO stage began,
``flow/eco.tcl`` in the clone was replaced by that of ``95481bd``, which r37's T4 trial had shown to
keep the top's slew in its limit. The change drops only neighbours' nets of at most 4 pins at the top
and leaves the pipe's code path as it was (every neighbour dropped); the pipe's ECO rounds had ended at
11:56. So r38 is not a run of one commit from a clean checkout, and it is not the release: its figures
are those of ``9a8fbcc`` for the pipe and of ``95481bd``'s ECO script for the top. Scratch trials (r37's
T3 round 3 and T4 at 6 threads) and CI's rehearsal ran beside it.

Pipe
----

Placement and the tree gave r35's and r36's figures again (placed +40.5 ps setup, tree +2.9 ps and hold
+7.8 ps after repair).

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - r36
   * - global route (resistance-aware)
     - -61.5 / -3160.7
     - +6.3
     - -100.5
   * - global route after repair
     - -4.6 / -10.1
     - +3.7
     - -40.9
   * - detailed route, 0 violations (14 min 49 s at 8 threads), extracted
     - -61.1 / -178.8
     - +1.1
     - -64.2
   * - ECO round 1: 355 cells, 869 nets and 10,062 neighbours, incremental, first try
     - -16.7 / -45.2
     - +4.5
     - -106.8 (full route)
   * - ECO round 2: 80 cells, 183 nets and 3,481 neighbours, routed on the fourth try (3 nets dropped for pin access after DRT-1231)
     - +5.4 / 0.0
     - +7.6
     - -84.8 (full)
   * - ECO round 3: 16 cells, 49 nets and 875 neighbours, second try
     - +13.2 / 0.0
     - +7.6
     - -92.0 (full)

Sign-off of the pipe (``signoff run signoff/ccs_pipe.toml --record -j 6``): **SIGNOFF PASS**, 27
checks pass, setup +13.2 ps at SS, hold +7.6 ps at FF, slack 36 of 36 items, electrical 13 of 13,
clocks 10 of 10; not applicable: lock (a clone), frozen, antenna, rebuilt, levels, faults, record.
Revision B's pipe (``ccs_pipe_b``) on it: **SIGNOFF PASS**, 28 checks pass.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - global route (resistance-aware), then after repair
     - -73.5, then -21.9 / -75.8
     - -12.1, then +2.3
   * - detailed route, 0 violations, extracted (SDC on the wires, as the ECO reads it)
     - -11.9 / -11.9
     - -12.4
   * - ECO round 1: 197 cells, 392 nets and 4,596 neighbours, second try
     - +18.5 (read by round 2)
     - -5.8
   * - ECO round 2: 65 cells, 131 nets and 1,740 neighbours, second try
     - +16.5 (read by round 3)
     - -0.9
   * - ECO round 3: 16 cells, 34 nets and 577 neighbours, second try
     - -31.5 / -82.3 on the route session's reading
     - -15.5 on the same reading

The route and finish sessions read the SDC before the extraction, so their port budgets count from a
reference register chosen without wires; the same databases read -29.5, -31.3 and -31.5 ps there
while the next round's session, with the SDC read on the wires as sign-off does, read +18.5 and +16.5
ps. This was listed as open before r38 (README). Revision B's top edit used 13 spare gates and one
spare flop and touched 29 nets.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Configuration or check
     - Verdict
   * - ccs_pipe
     - SIGNOFF PASS, 27 checks; setup +13.2 ps at SS, hold +7.6 ps at FF
   * - ccs_pipe_b
     - SIGNOFF PASS, 28 checks
   * - ccs_top
     - SIGNOFF PASS, 28 checks (mutants 1,927 s, drc 2,901 s); setup +17.1 ps at SS, hold +8.6 ps at FF,
       cell area 4,095.3 um2
   * - ccs_top_b
     - stopped: 22 checks had passed (frozen, equiv, slack, electrical, clocks, power and others) when
       the kernel's out-of-memory killer ended the signoff process (13 GB) at about 13:55 UTC, while the
       top's sign-off, flat timing by hand and CI's rehearsal ran beside it. A second run with its own
       output folder started at 14:08 UTC; by 14:28 it had passed 25 checks (design, equiv, frozen, slack,
       electrical, clocks, lvs, ir, routing among them), with drc and mutants still running when this
       record was written.
   * - own checks
     - fourstate, port skew (pipe 312.6 ps insertion, top 19.8 ps), scan (pipe 10 chains, top 9), SLVT
       10.62% and spares 3.19% pass; power 22.39% at TT and 25.16% at SS fail (pending row); flat timing
       failed all six runs untimed, its reference session lacking the top's SPEF (fixed in ``bf1206c``)

Flat timing run again by hand on r38's netlists and SPEF with ``bf1206c``'s script: function at SS
-30.2 ps of setup and -1.0 ps of hold across the pipe boundaries, hold -4.0 ps at TT and -5.5 ps at FF,
shift at SS -1.0 ps; the shift runs at TT and FF were stopped to free memory. Both levels' own sign-off
passes these paths; the cause of the 30 ps was not traced.

No tag was made: r38 is not one commit's run, and revision B's top was not signed off in it.


Later
-----

After r40 stopped, revision B's top of r38 was signed off in a run of its own on r38's build folder
(``signoff run signoff/ccs_top_b.toml --record -j 8``, 16:18:59 to 16:51:12 UTC on the day of r40):
**SIGNOFF PASS**, 29 checks (drc, lvs, mutants, frozen, equiv among them), setup +17.0 ps at SS, hold
+0.7 ps at FF; not applicable: lock (a clone), antenna, rebuilt, faults, record. So each of r38's four
configurations has passed its sign-off, ccs_top_b in a second run. The causes of the flat timing misses
above were traced in r39.
