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

So the trees under the small gates were the price of the clean route: without them the entries' clocks
fail slew, pulse width, skew and the I1 path. The sixth attempt (``build/r20``) puts every tree back on
the 4.32 um grid, from the scan database of this round.
