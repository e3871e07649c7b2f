r42: make signoff from a clean clone of dc54750
================================================

r42 is the fifth ``make signoff`` end to end, from a clean clone of ``dc54750`` (the first build with
``eb580a9``, ``255aebb``, ``7ee27c2`` and ``e212606``) with an empty build folder, on a newly replaced
machine (15 cores, 47 GB)::

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -k -j4 SIGNOFF_CORES=6 signoff        # 19:23:15 to 23:34:31 UTC, exit 2

CI's ``.ci/run`` ran beside it for its first 12 minutes (a rehearsal on a clean clone of the same
commit, passed in 12 min 1 s); nothing else ran beside it until the top's sign-off had failed.

Result
------

Three configurations pass and one fails, so the release bar is missed a fifth time, on one clock pin:

.. list-table::
   :header-rows: 1

   * - Configuration or check
     - Verdict
   * - ccs_pipe
     - **SIGNOFF PASS**, 27 checks; setup +3.0 ps at SS, hold +7.4 ps at FF (slack 36 of 36 items,
       electrical 13 of 13, clocks 10 of 10); not applicable: lock (a clone), frozen, antenna, rebuilt,
       levels, faults, record
   * - ccs_pipe_b
     - **SIGNOFF PASS**, 28 checks
   * - ccs_top
     - **SIGNOFF FAIL** on clocks (14 of 16 items): ``slew/func/TT`` and ``slew/shift/TT`` 104.53 ps
       against 60 ps at ``cfg_addr[39]_reg/CLK``, 1 of 5,331 pins. 27 checks pass, slack among them
       (setup +15.4 ps at SS, hold +8.9 ps at FF), electrical too (the scan inputs are buffered since
       ``e212606``)
   * - ccs_top_b
     - **SIGNOFF FAIL** on clocks alone, the same pin (revision B's edit does not touch the tree); 28
       checks pass (frozen, equiv, slack, drc, lvs among them), setup +15.2 ps at SS, hold +6.7 ps at FF.
       The edit used 13 spare gates and one spare flop and touched 28 nets, routed again with 0
       violations
   * - own checks
     - fourstate, scan (pipe 10 chains, top 9), port skew (top 18.7 ps), SLVT 10.82% and spares 3.19%
       pass; power 22.43% at TT, 25.18% at SS, 22.27% at FF and flat timing (5 of 6 runs; function at SS
       -11.9 ps) fail on their pending rows

Pipe
----

``5_place.odb``, ``6_scan.odb`` and ``7_cts.odb`` of this run have the MD5 sums
``93cf32ed268833a913cbcb90f86f800b``, ``4425988bebe8c4595282366554fecd23`` and
``96141d40814cb19d5b55fa4d3be735f7``, for comparison with the next clean build. The routing stage's
``optimize_mirroring`` (moved there by ``7ee27c2``) mirrored 19,445 instances, r40's count at its tree
stage.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placed
     - +40.5
     - -14.6
   * - tree, after repair
     - +5.0
     - +7.7
   * - global route, then after repair
     - -58.8, then -2.1
     - +6.2, then +3.7
   * - detailed route, extracted (read by ECO round 1)
     - -48.7
     - +0.5
   * - round 1: 349 cells, 836 nets and 10,299 neighbours, incremental, first try (read by round 2)
     - -164.7
     - -30.6
   * - round 2: 168 cells, 375 nets and 5,127 neighbours, first try (read by round 3)
     - -121.5
     - +0.1
   * - round 3: 37 cells, 99 nets and 1,838 neighbours, first try
     - +3.0
     - +7.4

Round 1 made the intake's slot-select paths 116 ps worse. On its route the net of ``_59748_`` (the NOR
that r40's crash named), which repair had resized from NOR2x1 to NOR2x2, grew from 7.97 to 29.70 fF of
wire on the same seven pins, and the 52-load net ahead of it, a neighbour routed again, reached 408 ps
of slew at the NOR's input. r40's round 1 went the same way (-134.8 ps). Rounds 2 and 3 buffered and
sized the cone back. The pipe drops every neighbour's net for its rerouting (flow/eco.tcl), where the
top keeps nets of more than 4 pins; that the pipe should keep them too is a candidate, not tried.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placed
     - -9.8
     - -39.1
   * - tree, after repair
     - -73.6 (``u_pipe0`` to ``scan_out[7]``)
     - +9.4
   * - global route, then after repair
     - -40.7, then -13.5
     - -12.6, then +5.6
   * - detailed route, extracted, SDC on the wires (read by ECO round 1)
     - -11.6
     - -11.2
   * - round 1: 246 cells, 494 nets and 4,008 neighbours (read by round 2)
     - +6.4
     - +0.6
   * - round 2: 833 cells, 1,665 nets and 9,142 neighbours (read by round 3)
     - +14.1
     - +0.4
   * - round 3: 200 cells (read by the trial's round 4; sign-off: +15.4 / +8.9)
     - +15.3
     - +8.9

The route and finish sessions still read the SDC before the extraction and print -28.5 / -4.8 ps for
the same database (open item in the README).

The clock slew miss
~~~~~~~~~~~~~~~~~~~

``cfg_addr[39]_reg`` is one of 8 registers on ``clknet_2_0__leaf__14145_``, a leaf of the gated tree
of ``_14145_`` (43 configuration registers in one row of the band, 94.7 um by 1.6 um). The leaf spans
125 um of the row. The ECO's clock-slew step read it at 75.7 ps at SS after the route and sized its
driver up (BUFx12f to BUFx16f); routed again, the net read 117.8 ps, was sized up again to BUFx24 and
read 107.8 ps after round 3, where the step could do nothing more ("already the largest"). In the final
DEF, 106 of the net's 150 um of wire lie on M2, though the flow routes clocks from M5 up
(``CLOCK_MIN_LAYER``); its capacitance stayed at 27 to 29 fF in every round, so the slew comes from
the wire's resistance, which a larger driver cannot mend. r41's 80.1 ps on ``spare_grid54_flop/CLK``
was not traced; it may be the same class.

Flat timing
~~~~~~~~~~~

Five of six runs pass (function at TT +16.2 ps, at FF +8.3 ps; shift at SS, TT, FF +22.4, +16.2,
+8.3 ps). Function at SS fails on ``core_rst_n_reg`` into ``u_pipe3/reset_n_reg``, -11.9 ps, as in r41
(-12.0). The path: the top's reset wire reaches ``u_pipe3/rst_n`` from ``wire6203`` (BUFx16f), and
inside the pipe five hold buffers lie between the pin and ``reset_n_reg`` (the pipe's hold repair
against the port's minimum input delay of 0); the first of them, a BUFx2, takes 99.8 ps at the slow
input slew that the top's wire gives it. The pipe's view checks this input at a fixed slew, so the
top's own sign-off reads it as met. Candidates for the next build, not tried: a buffer at each pipe's
``rst_n`` pin in the top, or a minimum input delay for the pipe's reset from the top's real earliest
arrival, so that the pipe needs no hold chain there.

Trial T42: one more ECO round that splits the leaf
--------------------------------------------------

Not adopted. A fourth ECO round on r42's ``8_eco3.odb`` in a scratch folder (the recipe of ``make``'s
ECO rounds, then the finish session, then ``signoff run signoff/ccs_top.toml --only
slack,electrical,clocks,corners,parasitics -j 6``) with a step added to ``flow/eco.tcl``: a leaf whose
driver is already the largest and that has at least 4 loads gets the half of its loads farthest from
the driver behind a BUFx12f at their centre.

* First try: the step named its pins with escaped brackets, found none and split nothing useful (one
  3-load leaf of ``clk`` was split); the round's repair then added 207 hold buffers and sign-off read
  the same 104.53 ps and hold +1.5 ps. Not a test of the idea.
* Second try (pins found, leaves of 3 loads or fewer left alone): 10 cells changed, 0 route
  violations; sign-off slack passes (setup +15.0 ps, hold +8.7 ps), clocks fail with 100.82 ps at TT
  on the same pin. The leaf's loads lie on both sides of its driver (x = 302.5 um to 427.4 um, the
  driver at 398.3 um), so the four farthest by distance came from both ends and their buffer sat beside
  the driver (394.3 um); its new net spans the same 125 um, with 125.7 um of wire on M2 and 15.8 um on
  M3.

A probe of r42's own databases (odb's wire decoder and the nets' guides) then found where the leaf
left the clock layers: after the route (``8_route.odb``) its wire is 124.0 um on M6 with guides on M6
(128.2 um); after ECO round 1 (``8_eco.odb``), in which the clock-slew step had resized its driver so
that the net was routed again, its guides are on M2 (140.2 um) and its wire is 117.7 um on M2. The
incremental global route of the ECO gave the touched clock net signal layers.

What the trial shows: the ECO's routes of this clock net lie on M2, though the flow routes clocks
from M5 up (``set_routing_layers -clock M5-M7`` in the ECO's sessions too), and the slew comes from
that wire. The step was taken back out of ``flow/eco.tcl``. Next, not tried: keep a touched clock net on the
clock layers in the ECO's incremental global route (or keep its old guides and route it only in
detail), and check every clock net's layers after each round.

Recorded figures
----------------

``--record`` wrote r42's figures into the clone's ``runs/signoff.csv``; they were not copied into the
repository's, which keeps the figures of r38, whose layouts release 1.0 ships.
