r16: the first routed levels, and where the pipe's routing violations come from
===============================================================================

The RTL is that of ``b4ea994``. This record covers the scratch runs of this round, in the order in which
they decided something. Commands are the committed flow scripts with the settings named; each scratch
folder is under ``build/backend/``.

Pipe detailed route (``pipe_r16``)
----------------------------------

The global routes of r13 (``route.tcl`` with repair, 0.15 on every layer, clock on M5 and M6, setup
-114.0 ps after repair) were routed in detail with ``SKIP_GLOBAL=1`` at 11 threads, capped at 12 passes
(``DRT_END_ITER=12``, which stops after pass index 12, so 13 passes), with the router's violation
report written after every pass (commit ``633f9ea``). The first nine passes gave the same counts as r13
at 12 threads::

    46168 23025 23575 12759 10136 8824 7577 7149 6546 5854 4196 3339 2812
    route: detailed route left 2812 violations
    [INFO ANT-0001] Found 0 pin violations.

The route took 4 h 42 min (03:21 to 08:03 UTC, pin access and pass 0 included); the last pass
alone took 42 minutes at a cpu-to-elapsed ratio of 1.7. Left by layer after pass 12::

    Viol/Layer     M1   V1   M2   V2   M3   V3   M4   V4   M5   V5   M6
    CutSpcTbl       0    0    0    0    0  110    0   81    0   16    0
    EOL             0    0   58    0   90    0   69    0   40    0    2
    Metal Spacing  27    0   47    0  460    0   38    0   33    0    2
    Recheck         1    0   31    0   34    0   13    0    2    0    0
    Short           0    0  114    6  187    8  111    0   95    4    6
    eolKeepOut      0    0  270    0  280    0  373    0  186    0   18

This database, with its 2,812 violations, is the pipe of record of this round: it was finished (fill,
GDS) and signed off as it stands, so that the sign-off runs give their first verdict.

Where the violations are
------------------------

The report after the second pass (23,025 violations) was counted in 10 um squares. Half of all
violations lie in one patch of about 30 x 40 um (x 40 to 70 um, y 30 to 70 um), 10.4% in the worst
square alone. The placed cells of that patch are the threshold array::

    util 62.6%
    SDFHx1 873, INVx1 483, OR3x1 454, BUFx12f 408, NAND2x1 185, ..., ICGx2 139

Each of the array's 128 entry gates drives 16 to 23 registers, and the tree builder put three BUFx12f
under each (a root and two branches), so 408 clock buffers stand in 1,200 um2. The clock is routed on M5
and M6, so every clock pin there takes a via stack from M1 to M5; the violations in the patch are
end-of-line keep-outs on M2 to M5, cut spacing on V3 and V4, shorts and M3 spacing. The per-pass
cpu-to-elapsed ratio fell from about 10 at the first passes to 4 at the ninth at 11 and 12 threads:
the last passes wait on the workers of this patch.

Two causes were tried as scratch runs, each to the first detailed pass (which gave 46,168 on the
design of record):

========================================= ================================= =========================
Trial                                     Global route                      First detailed pass
========================================= ================================= =========================
Clock allowed on M2 to M6 (pipe_clkm2)    still in overflow after 28 extra  not reached (stopped)
                                          passes (r13: clear after about
                                          15)
Trees under gates of at most 24           clear; -52.6 ps setup, -47.7 ps   40,517 (-12%)
registers taken out (pipe_sg,             hold at FF after repair
``SMALL_GATE_SINKS=24``): 131 gates,      (r13: -114.0 ps, -8.0 ps)
393 buffers
========================================= ================================= =========================

The trial without the trees under small gates cut the first pass by 12% only: the registers' own clock
pins still reach M5. A third trial (``pipe_sg2``) left the 131 small gated nets marked as signals so that
they would be routed low; its first pass gave the same counts as ``pipe_sg`` at every step (10,691 at
50%, 27,889 at 90%), because the global router takes the clock nets from the timing graph and not from
the nets' signal type, and was stopped. Its setting was taken out again.

After the last pass of ``pipe_r16``, 91.8% of the 2,812 violations left stand in that patch::

    x 40-50 y 50-60: 678 (24.1%)    x 50-60 y 50-60: 650 (23.1%)
    x 40-50 y 40-50: 480 (17.1%)    x 50-60 y 40-50: 402 (14.3%)
    x 50-60 y 30-40: 222 (7.9%)     x 40-50 y 30-40: 150 (5.3%)

What remains to try there: lower the clock's lowest layer for the leaf nets alone (which needs the
leaf nets taken out of the clock's layer range by another means than the signal type), spread the
threshold array at placement (padding or a lower density in that region), or both.

Faults found on the way, fixed in the clock-tree stage
------------------------------------------------------

A slew check of the placed and clock-tree databases (``report_check_types -max_slew``) found four
faults that no flow stage had reported:

- Spare flops are added after the placement stage has buffered the ports, and took ``scan_en``'s port
  net itself: 253 SE pins on one unbuffered net in the pipe (2,360 ps of slew at SS) and 129 at the top
  (3,860 ps). The pipe's view then showed 575 fF on its scan_en pin, which one BUFx24 at the top drove
  with 518 ps of slew. ``repair_design`` also left ``scan_en`` alone under its case analysis. The
  clock-tree stage now moves those loads behind the port's input buffer and repairs with the case
  lifted (commit ``858a25e``).
- At the top one repair buffer drove 300 um to pipe 0's ``scan_in`` pins (208 ps of wire, 629 ps of
  slew), which no limit caught, since the pipe's pins carry none. The top's wires are now cut at
  120 um before the tree (``MAX_WIRE_UM``); in the pipe the same cut cost 30 ps on the vote bank
  address, so it is off there.
- One TIELO at the top's east end drove 37 pins up to 490 um away (6,390 ps of slew): each constant
  pin now gets its own tie cell (``repair_tie_fanout``, commit ``ae3a84d``).
- One BUFx12f drove the top's 373 um clock spine to the four pipes' buffers (467 ps of slew at the far
  one): the spine now gets repeaters (``repair_clock_nets``).

The pipe of record (``pipe_r16``) was routed from the tree of r12 and still has the first two faults;
the top of this round has all four fixed.

Top clock tree and route (``top_r16``, ``top_r16lean``)
-------------------------------------------------------

The top's tree was built again with the fixes above, against the pipe's clock-tree views (the routed
pipe was not ready)::

    cts: pipe clock pins from 223.1 to 237.2 ps at SS
    cts: pipe registers 3.1 ps from the top's clk registers at SS
    cts: axi_clk registers -4.6 ps ahead of clk registers at SS
    cts: after repair, setup WNS -28.3 ps, TNS -90.8 ps at SS; hold WNS 0.3 ps at FF, 2.5 ps at SS

against -33.3 ps and -14.6 ps at FF before the tie and spine fixes. Global routing gave no overflow, but
read -102.4 ps of setup and -156.3 ps of hold at FF. The hold misses are the pipes' candidate outputs
into the merge unit's input registers. The top's register tree runs a branch through the 10 um channel
between pipes 0 and 1 (buffers at x 145 to 150 um, y 115 um), and the global route of the net into
that branch took its stage from 38.6 ps (placement estimate) to 185.1 ps at FF, so the merge registers'
clock came 156 ps later than the tree had balanced::

    placement:    38.6  238.7 ^ wire6603/Y (BUFx12f_ASAP7_75t_SL)   ...   6.4   slack (MET)
    global route: 185.1 384.3 ^ wire6603/Y (BUFx12f_ASAP7_75t_SL)   ... -156.3   slack (VIOLATED)

The hold repair on the global routes found 1,235 endpoints and made no progress line in over 35
minutes, so it was stopped, and the top was routed without repair (``GRT_REPAIR=0``, 4 threads, cap 20)::

    route: global route has no overflow
    route: global route, setup WNS -102.4 ps, TNS -1727.2 ps at SS; hold WNS -156.3 ps at FF, -120.0 ps at SS
    detailed route, violations after each pass: 15008 3538 3114 203 3 3 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
    route: detailed route left 2 violations

Finish stage of both levels
---------------------------

``flow/finish.tcl`` (fill, extraction, GDS) and ``flow/skew.tcl`` on each routed database, the top's with
the routed pipe's LEF and GDS. The finish stage's own timing line, on its own extraction::

    pipe: finish: extracted, setup WNS 117.3 ps, TNS 0.0 ps at SS; hold WNS -60.6 ps at FF, -64.7 ps at SS
    top:  finish: extracted, setup WNS 90.8 ps, TNS 0.0 ps at SS; hold WNS -71.1 ps at FF, -71.6 ps at SS

Setup read better on the routed wires than at global route at both levels (pipe -114.0 to +117.3 ps,
top -102.4 to +90.8 ps), as the closing notes of the kit lead one to expect. Hold got worse, and
neither level had an ECO.

Skew from ``flow/skew.tcl`` on the extracted layouts::

    pipe: clk ss 9197 registers, 204.2 to 272.0 ps, mean 228.7, skew 67.8; ff skew 40.9
    top:  clk ss 5208 registers, 276.0 to 434.8 ps, mean 364.4, skew 158.8; ff skew 94.7
    top:  axi_clk ss 107 registers, mean 439.6 ps, 75.2 ps after the clk registers' mean
    top:  pipe clock pins 80.6 (pipe 0) and 103.2 ps (pipe 1) at SS

The pipe's views were written from its routed database, one corner a session, after the pipe's
sign-off run had started::

    views: fast corner, setup WNS 295.6 ps, hold WNS -58.7 ps

Sign-off runs
-------------

``signoff run signoff/ccs_pipe.toml --record -j 6`` on the finished pipe (32 min)::

    SIGNOFF FAIL ccs_pipe (not signed off): 21 passed; failed: structure, routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  structure    fail unread_input: cfg_addr[0], cfg_addr[1]
    FAIL  routing      12 rule classes, 2,737 router markers (Lef58EolKeepOut/M2 270, ...)
    FAIL  drc          136 violations (M4.S.2 50, M5.S.2 36, V4.S.1-2-3 18, ...); the printed ones at x 47 to 56, y 49 to 59 um
    FAIL  lvs          148 shorts (threshold entry clock nets, VSS)
    FAIL  slack        setup/func/SS -0.18504 ns, cfg_addr_in[7]_reg/QN to u_intake.g_threshold[88].u_entry_gate.u_icg/ENA;
                       hold/func/FF -0.01229 ns, desc_queue[2] to u_intake.g_slot[0].queue[2]_reg/D
    FAIL  clocks       slew/func/TT 119.92 ps (at most 60), u_intake.g_threshold[75].value[8]_reg/CLK; 364 of 9197 pins
    FAIL  electrical   slew/func/SS 1290 pins over; worst spare_grid0_flop/SE 8.938 ns (at most 0.32)
    PASS  ir           ir_drop_pct 0.30
    PASS  power        power_mw 86.9 (macros 63.5)
    figures: utilisation_pct 58.9, placed_cells 49,707, cell_area_um2 7,416.3, port_skew_ns 0.0392,
             clock_skew_ns 0.1064, clock_latency_ns 0.3309

The structure failure is the design's intent (the pipe decodes word addresses, cfg_addr[11:2]); an
``[[allow]]`` entry with that reason was added to ``signoff/ccs_pipe.toml`` after the run, and the run was
not repeated. The setup miss is a clock-gate enable path, which the flow's OpenSTA leaves untimed and
signoff times. The slew misses are the ``scan_en`` fault above, which the pipe of record still has.

``signoff run signoff/ccs_top.toml --record -j 6`` on the finished top, started while the pipe's run was
still going (so the top's levels check could not read a finished pipe run)::

    (stopped at the end of the round in its DRC, after 12 of 240 windows in about 5 minutes at 6 jobs;
    no verdict; the checks that had ended and failed)
    FAIL  structure    constant_output: s_axi_rresp[0]
    FAIL  crossings    1,425 crossings with no [[crossing]] entry (the top's configuration lists none yet)
    FAIL  electrical   slew/func/SS 61 pins over; worst wire6096/A 0.7558 ns (at most 0.32)
    FAIL  slack        setup/func/SS -0.16826 ns, scan_in[2] to u_pipe0/scan_in[2];
                       hold/func/FF -0.18956 ns, u_pipe0/cfg_rvalid to u_regfile.cfg_rvalid_q[0]_reg/D, 1,250 endpoints
    FAIL  macros       lef/ccs_pipe: 12 differences from the LEF that the layout was made with (Vt-layer obstructions)
    FAIL  clocks       port_skew 96.8 ps at SS (time_base_q[1]_reg), clock slew 100.3 ps at TT (spare_grid12_flop)
    FAIL  ir           drop/VDD 2.7241 % (at most 2) at u_pipe0; drop/VSS 16.023 %, 112 mV at wire6593 (92.3, 181.4 um)
    FAIL  lvs          3 shorts: VDD to clknet_1_0_1_clk, VSS to net6034/net6036/net6048, net3323 to net3324 to u_pipe0
    FAIL  routing      Short/M6 2 (VDD and clknet_1_0_1_clk at 139.948 153.872 um, over u_pipe0)

The rresp bit is constant by design (OKAY or SLVERR only): an ``[[allow]]`` entry with that reason was
added after the run. The macros failure comes from routing the top against the pipe's clock-tree LEF
and finishing it with the routed pipe's LEF.

Not done in this round
----------------------

The top's whole sign-off run (its DRC alone needs about 70 minutes at 6 jobs), the ECO stage, the
top's tree against the routed pipe's views, a tree for the top whose branches stay out of the channels,
the project's own checks on the routed layouts (flat timing, port skew, scan shift, idle power), and a
rebuild of either level by ``make`` from a clean checkout.
