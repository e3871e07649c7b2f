r17: routed timing on its wires, the top's sign-off verdict, and the top's tree kept in the band
================================================================================================

The RTL is that of ``b4ea994``. The layouts judged here are those of r16; the trials of this round are
scratch runs of the committed scripts, each in a folder under ``build/r17/`` or ``build/r18/``.

Routed timing had no wires
--------------------------

The routed pipe of r16 read +117.3 ps of setup in the finish stage and -185.0 ps in signoff's timing.
Reading the finish stage's own SPEF into a session gave -185.0 ps, the same path as signoff's. Timing
after ``extract_parasitics`` alone gave +117.3 ps in a session of two corners and +119.4 ps in a session
of one, and ``report_net`` on the path's last net showed why::

    Pin capacitance: 0.28-0.41
    Wire capacitance: 0.00

``extract_parasitics`` fills the extractor's own tables and annotates nothing for timing. Every routed
figure of the flow (the finish stage's timing line, ``flow/skew.tcl``, the pipe's timing views and the
ECO stage) was therefore computed without wires. Commit ``96928b0`` adds a procedure to
``flow/platform.tcl`` that extracts, writes the SPEF, reads it for every corner of the session and stops
if a loaded driver is left without parasitics; the four stages use it.

The pipe's views and insertion were written again from the r16 layout with it, one corner a session::

    views: slow corner, setup WNS -185.1 ps, hold WNS 11.1 ps
    views: typical corner, setup WNS 88.3 ps, hold WNS -0.0 ps
    views: fast corner, setup WNS 159.9 ps, hold WNS -8.2 ps

==================================== ====================== ======================
Routed pipe of r16, SS               without wires (r16)    with its SPEF (r17)
==================================== ====================== ======================
Setup WNS                            +117.3 ps              -185.1 ps
Register insertion, min / mean / max 204.2 / 228.7 / 272.0  290.2 / 330.9 / 396.7
Register skew                        67.8 ps                106.4 ps (83.4 at FF)
==================================== ====================== ======================

The outputs of the fast view came 40 to 114 ps later than before (58 ps on average), so the top's hold
misses on the pipes' outputs in r16 were read against views that were too early. The top of r16,
timed the same way, has a far worse tree than its finish stage showed::

    clk      ss  5208 registers  399.2 / 591.1 / 765.5 ps  skew 366.3   (r16 figure: 158.8)
    clk      ff  5208 registers  242.6 / 380.3 / 538.3 ps  skew 295.7
    axi_clk  ss   107 registers  mean 571.4 ps, 19.7 ps ahead of the clk registers
    pipe clock pins 198.2 to 216.1 ps at SS; pipe registers 44.1 to 62.0 ps ahead of the top's mean

Crossings
---------

``signoff/ccs_top.toml`` now declares ``clk`` and ``axi_clk`` related clocks: ``axi_clk`` is ``clk``
divided by two outside the block with aligned rising edges, and the SDC times every transfer as a
single-period path. ``signoff run --only crossings`` then passed on the top of r16 (2 of 3 items; the
third was the pending row, removed).

The top's whole sign-off run
----------------------------

``signoff run signoff/ccs_top.toml --record -j 6`` on the top of r16 with the pipe's corrected views.

It took 138 minutes, 123 of them in the DRC's 240 windows (6 jobs, shared with the trials below)::

    SIGNOFF FAIL ccs_top (not signed off): 20 passed; failed: drc, levels; open: macros, routing, ir, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

    OPEN  slack        setup/func/SS -0.067841 ns, u_regfile.pipe_pending_q[3]_reg/QN to _27195_/ENA, 26 endpoints
                       output_setup/func/SS -0.005175 ns, list_entry[54]_reg/QN to scan_out[43]
                       hold/func/FF -0.14029 ns, spare_grid77_flop/QN to spare_grid76_flop/SI, 881 endpoints
    OPEN  clocks       port_skew/func/SS/clk 0.096801 ns (at most 0.04715), time_base_q[1]_reg
                       slew/func/TT 100.33 ps (at most 60), spare_grid12_flop/CLK, 8 pins
    OPEN  ir           drop/VDD 2.7241 % at u_pipe0; drop/VSS 16.023 %, 112 mV at wire6593 (92.286, 181.44)
    OPEN  electrical   slew/func/SS 65 pins over; worst wire6096/A 0.7558 ns
    OPEN  macros       lef/ccs_pipe: 12 differences (Vt-layer obstructions)
    OPEN  routing      2 M6 shorts of clknet_1_0_1_clk at 139.948, 153.872 um
    OPEN  lvs          3 shorts
    FAIL  drc          116 violations in 7 rules, at about (80, 60) and (448, 62) um
    FAIL  levels       ccs_pipe: build/signoff/ccs_pipe/report.json says FAIL
    PASS  crossings, equiv, rtl, gatesim, mutants, coverage, bench, power (374.5 mW) and 12 more

With the corrected views the worst hold miss on a pipe's output at FF fell from 189.6 to 122.0 ps
(u_pipe1 into the merge unit; the worst hold path is now between two of the top's spare flops), and setup moved from -168.3 ps (scan_in
into pipe 0) to -67.8 ps. Every DRC marker lies inside pipes 0 and 3, at the pipe's own threshold-array
patch, so the two new failures both follow the pipe's. Each failure has its row in ``signoff/pending``.

Why the top's tree is slow and spread
-------------------------------------

At SS the band's registers near the clock port arrived at about 400 ps and those at the west end at 630
to 760 ps. The tree builder put the register tree's root and first branches at the centroid of all the
top's clock sinks, in the channel between pipes 1 and 2 (x 266 um, y 115 um), because 531 functional
and 26 spare registers lie below the band: 392 in the column between the history macros and pipe 0,
139 in the channels. A branch from there to the channel between pipes 0 and 1 (``wire6603``) must cross
pipe 1, where the only free layer, M7, runs vertically, so it was routed up through the band and back:
38.4 fF and 6.4 kohm, 156.6 ps for one stage at SS against 38.6 ps estimated at placement.

Commit ``d88b7bb`` keeps the top's tree in the band. Clock gates below the band move up into it (one,
the snapshot's read gate, whose 256 registers keep their own tree in the column), and registers below
the band that a clock port drives through buffers alone are taken off the net while the tree is built
and hung on the nearest leaf afterwards, with repeaters on the long wires. A trial on the top's
placement of r16, against the pipe's corrected views and insertion (``build/r17/top_cts``)::

    cts: 1 clock gates moved into the band, 199 registers below it off the tree
    cts: pipe clock pins from 211.2 to 225.4 ps at SS
    cts: pipe registers 5.0 ps from the top's clk registers at SS
    cts: axi_clk registers 2.3 ps ahead of clk registers at SS
    cts: after repair, setup WNS -15.0 ps, TNS -36.1 ps at SS; hold WNS 2.8 ps at FF, 8.2 ps at SS

============================== ========================= ==============================
Top, global route, SS          r16 tree                  tree in the band (r17 trial)
============================== ========================= ==============================
Setup WNS before repair        -102.4 ps                 -47.6 ps
Hold WNS at FF before repair   -156.3 ps                 -12.6 ps
clk registers min / max        (not measured)            430.4 / 736.9 ps
============================== ========================= ==============================

The band's registers arrive within about 40 ps of each other (525 to 564 ps in a sample of 149). The
late end of the spread is the registers hung below the band, led by the spare flops in the west column
(718 ps): they are late by their wire, not by the tree.

The top's ground drop
---------------------

The 16.0% VSS drop of r16 was at a BUFx16f in the first row above pipe 0. pdngen stops the M5 straps at
a macro's halo, and with the rows starting at the halo the M5 straps began one rail too high: the VSS
rail of that row (y 181.44 um) had no via over pipe 0's span, and the same held for the top rail of the
strip below the pipes (y 3.24 um). Commit ``fc0a030`` gives each pipe a halo of 0.81 um and drops the
row next to it, so the rows are where they were and both rails now have their vias (24 each over
pipe 0 in a trial grid). Keep-out blockages were tried first and failed detailed placement, because
the tap cells stood in the blocked rows.

The pipe's routing hot spot, fourth attempt
-------------------------------------------

The global routes of the trial ``pipe_sg`` of r16 (trees under the 131 gates of at most 24 registers
taken out, 393 buffers removed, committed flow with the scan_en and tie fixes) were routed in detail at
8 threads (``build/r17/pipe_dr``) and stopped in the fourth pass:

================================ ============ ============
Violations                       r16          r17
================================ ============ ============
after pass 0                     39,959       33,967
report after pass 1              23,025       18,312
report after pass 2              23,575       17,817
in the patch after pass 1        10,088       7,001
================================ ============ ============

The patch (x 40 to 60 um, y 30 to 60 um) still held 38% of the first pass's violations: end-of-line
keep-outs on M2 to M5, M3 spacing and shorts, mostly between signal nets (the repair buffers' nets of
the array's select and decode lines). A quarter of all violations (4,304 of 18,312) had VDD or VSS as
one party: the pipe's M5 straps stood 2.16 um apart, each with a via stack down to every M2 rail.
Commit ``7c3dba9`` sets them 4.32 um apart, which still crosses each vote bank once; ``build/r18``
rebuilds the pipe from the grid with both changes.
