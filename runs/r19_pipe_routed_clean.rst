r19: the pipe routed without violations, rebuilt by make on a new machine
=========================================================================

The RTL is that of ``b4ea994``. The build machine was replaced before this round, and every build
folder of r16 to r18 went with it. The fifth routability attempt had been started as r18 (the 4.32 um
M5 straps of ``7c3dba9`` with the trees under small clock gates taken out) and was lost in its second
detailed-route pass. This round builds it again from a clean build folder with the committed make
targets alone, at commit ``708f280``, which makes ``SMALL_GATE_SINKS_ccs_pipe = 24`` the default::

    make route-pipe THREADS=8 BACKEND_THREADS=4 ROUTE_THREADS=8
    make final-pipe views-pipe skew-pipe THREADS=8 BACKEND_THREADS=4 ROUTE_THREADS=8
    signoff run signoff/ccs_pipe.toml --record -j 6 --out build/signoff/ccs_pipe

Stages
------

Placement gave the same figures as r12 (setup +18.1 ps at SS, hold -15.0 ps at FF before repair), and
the clock tree those of r18 (-26.7 ps after repair, hold -7.7 ps at FF), so both stages repeat at
their thread counts. Global route had no overflow::

    route: global route, setup WNS -65.3 ps, TNS -3233.9 ps at SS; hold WNS -44.7 ps at FF, -38.5 ps at SS
    route: global route after repair, setup WNS -55.3 ps, TNS -1098.8 ps at SS; hold WNS -50.5 ps at FF, -19.1 ps at SS

The detailed route ended with no violation after 14 passes, in 72 minutes at 8 threads (cpu-to-elapsed
ratio 5.7; r16 took 4 h 42 min at 11 threads and stopped at 2,812). Violations after each pass::

    r19: 26568 8189 7603 1214 662 535 447 304 295 161 27 4 4 0
    r16: 46168 23025 23575 12759 10136 8824 7577 7149 6546 5854 4196 3339 2812 (capped)

``flow/drc_bins.py`` on the report after pass 1 (8,189): 2,619 (32.0%) in the threshold array's patch
(x 40 to 60, y 30 to 60 um) against 7,001 in r17 and 10,088 in r16, and 18.8% with a supply net as one
party (23.5% in r17). Wire length 514,042 um.

The finish stage, on the extracted wires::

    finish: extracted, setup WNS -138.0 ps, TNS -1681.3 ps at SS; hold WNS -75.7 ps at FF, -57.8 ps at SS

``flow/skew.tcl`` on the routed pipe::

    clk      ss         9197    275.5    353.5    524.6    249.1
    clk      ff         9197    157.3    205.8    311.7    154.4

Every register over 450 ps at SS is a threshold entry's (66 entries); the latest is
``u_intake.g_threshold[9].value[17]_reg`` at 524.6 ps. Those entries' gates drive their 20 registers
without a tree, which is what took the clock buffers out of the patch, and their routed clock nets
have up to 490 ps of slew.

Sign-off
--------

``signoff run signoff/ccs_pipe.toml --record -j 6`` took 32 minutes. SIGNOFF FAIL: 22 checks pass,
routing, drc and lvs among them for the first time; these three are reported as failures only because
``signoff/pending`` still held their rows from r16, which this round removes. Open:

- slack: setup -138.0 ps at SS, a threshold entry register to ``u_intake.slot_select1[1]_reg`` (the
  I1 compare, launched by the late entry clocks; 62 endpoints, 1.691 ns in all); hold -75.7 ps at FF
  on the entries' scan paths (137 endpoints) and -57.8 ps at SS from ``cfg_wdata_in`` into the entries
  (92); minimum pulse width -96.8 ps at SS on 79 entry registers' clock pins;
- clocks: clock slew 489.6 ps at TT against 60 ps on 2,608 of 9,197 register clock pins (the threshold
  entries); port-register skew 57.4 ps at SS against 47.15 ps (``cfg_rdata[7]_reg``, 212 of 639);
- electrical: 3,156 pins over the 320 ps slew limit at SS (527 at TT, 231 at FF), led by 32 spare
  flops' SE pins at 617.2 ps behind one BUFx24, a net whose routed length the global route's estimate
  did not show.

The IR drop, grid, macros, power, gatesim, equivalence and structure checks pass. The DRC ran on 44 of
the die's 216 windows, as signoff draws them.

The project's own checks on the routed pipe (``build/checks_r19``): ``checks/slvt.py`` passes at 7.47%
of cells, ``checks/spares.py`` at 3.21% of cell area, ``checks/port_skew.tcl`` prints the port
registers from -57.4 to +0.6 ps around the mean and the pipe's insertion of 353.5 ps at SS (the window
is judged by signoff's clocks check), and ``tests/scan/run.py`` shifts through all ten chains (SCAN
PASS). Flat timing and idle power need a top built around this pipe and were not run.

So the trees under the small gates were the price of the clean route: without them the entries' clocks
fail slew, pulse width, skew and the I1 path. The sixth attempt (``build/r20``) puts every tree back on
the 4.32 um grid, from the scan database of this round.

Sixth attempt: every tree back (r20)
------------------------------------

``flow/cts.tcl`` and ``flow/route.tcl`` with ``SMALL_GATE_SINKS=0`` from the scan database of r19
(``build/r20``, 4 threads for the tree, 6 for the route), so that the trees under the threshold
entries' gates stand on the 4.32 um grid:

============================== ======================== ========================
Stage                          r19 (no trees under       r20 (every tree)
                               gates of 24 or fewer)
============================== ======================== ========================
Clock tree, after repair       -26.7 ps, hold -7.7 ps   -21.1 ps, hold +4.7 ps
Register skew at SS, estimated 129.4 ps                 83.8 ps (309.1 to 392.9)
Global route after repair      -55.3 ps, hold -50.5 ps  -59.0 ps, hold -25.2 ps
Detailed route, pass 0         26,568                   31,897
Detailed route, pass 1         8,189                    12,963
Pass 1 in the array's patch    2,619 (32.0%)            6,369 (49.1%)
============================== ======================== ========================

It was stopped after pass 1 to free the cores for the ECO below: with the trees back, half of the
violations stand in the threshold array's patch again, as in r16 (10,088 of 23,025 after pass 1). The
4.32 um grid alone does not make the trees routable there, and the entries without trees fail the
clock slew limit by far; the array needs another clock structure.

The top's tree kept in the band, trial
--------------------------------------

The top was built with ``make place-top`` around the placed pipe's abstract (placement: -14.5 ps of
setup at SS, hold -12.9 ps at FF before repair) and ``make scan-top``, then ``flow/cts.tcl`` against
timing views written from the pipe's clock-tree database of this round (``build/trial``, one corner a
session; pipe insertion 353.3 ps at SS from the placement estimate). It is a trial: those views are
not the routed pipe's.

::

    cts: 1 clock gates moved into the band, 184 registers below it off the tree
    cts: 184 registers below the band hung on the nearest leaves
    cts: pipe clock pins from 193.7 to 207.6 ps at SS
    cts: pipe registers -5.1 ps from the top's clk registers at SS
    cts: axi_clk registers 3.2 ps ahead of clk registers at SS
    cts: after repair, setup WNS -68.4 ps, TNS -1020.8 ps at SS; hold WNS 2.4 ps at FF, 5.4 ps at SS

    clk      ss         5216    497.4    548.6    677.8    180.4
    axi_clk  ss           98    557.4    560.6    563.6      6.2

The global route had no overflow (setup -100.5 ps at SS and hold -80.7 ps at FF before repair); the
run was stopped during the repair, when the pipe's route had ended, so that the top can be built
around the routed pipe instead. The top's registers sit about 550 ps after its clock port because the
pipes' own insertion (about 350 ps) comes after a spine of about 200 ps to their clock pins; that
latency is the top's output budgets' and the idle power's problem, not yet addressed.

The ECO stage on the routed pipe
--------------------------------

``flow/eco.tcl`` on the routed database of this round (8 threads), three tries, each after a fix to the
stage:

1. As it stood, with repair of slew added (``56cf5b1``): the repair added or resized 1,148 cells and the
   wires of 2,307 nets were removed; the detailed route reported 791,811 violations at half of its first
   pass and then stopped with DRT-1231 (a pin without an access point). ``extract_parasitics`` ran in
   the same session, and it drops the detailed router's patches from the database in memory ('signoff
   help layout'), which also explains the 702,850 of r15.
2. With the extraction in a session of its own (``flow/extract.tcl``, ``37aa19a``): 13,904 violations
   at 30% of the first pass, then DRT-1231 on ``u_intake.g_threshold[108].value[0]_reg/D``, an
   untouched threshold register beside new hold buffers. A version that also removed the wires of the
   19,000 nets on the cells within 1 um of a changed one before the incremental global route held that
   route for over 25 minutes, and was stopped.
3. With the neighbours' wires removed after the incremental global route (``648df9c``, ``build/r21``):
   no DRT-1231. The repair on the SPEF of the routed pipe inserted 94 buffers on
   116 slew violations, resized 332 cells (274 of them to a faster Vt), and inserted 771 hold buffers;
   its own estimate ended at +0.6 ps of setup and +10.0 ps of hold margin. The detailed route of the
   21,305 nets then started at 47,352 violations after its first pass (the whole pipe's first pass gave
   26,568) and about 22,000 after its second.

The top around the routed pipe, to global route
-----------------------------------------------

The top's placement and scan database above, with ``flow/cts.tcl`` and ``flow/route.tcl`` run with the
settings of ``flow/backend.mk`` against the routed pipe's views and insertion of this round
(``build/r22``, by hand: after the change to ``flow/platform.tcl`` the build folder's stamps would have
rebuilt the pipe first). The top was still placed around the placed pipe's abstract, whose LEF differs
from the routed pipe's (``ccs_top:macros``)::

    cts: after repair, setup WNS -48.9 ps, TNS -483.8 ps at SS; hold WNS 2.6 ps at FF, 5.6 ps at SS
    clk      ss         5216    478.8    530.0    659.2    180.3
    axi_clk  ss           98    539.7    543.0    546.0      6.2
    pipe registers against the top's clk registers at SS: -1.6 to +12.2 ps (FF: -12.3 to +10.0)
    route: global route, setup WNS -147.0 ps, TNS -1304.2 ps at SS; hold WNS -121.6 ps at FF, -95.6 ps at SS

After the tree, on wires estimated from placement, every pipe copy's registers lie within 13 ps of the
top's clk registers' mean (the routed top of r16 read 44 to 62 ps on its SPEF). The global route had no overflow; the run was stopped during the repair on the global routes,
to leave the cores to CI, and the top has not been routed in detail around the pipe of r19.
