r11: scan stitching, clock trees and first routes
=================================================

The back-end stages (``flow/backend.mk``) were brought up on copies of the placed databases of the
intake RTL of r09 (pipe placed at +16.9 ps, top at +7.1 ps). These are trial runs: the spare sizing
of r10 is not in them, and none reached a routed database.

Scan stitching by location gave ten pipe chains of 909 and 910 flops (9,094 with 210 spares) and nine
chains of the top's own (eight of 648 and 649 on clk, one of 102 on axi_clk). ``tests/scan/run.py``
shifted every chain of both clock-tree databases and passed.

Clock trees, with every clock gate cloned to at most 24 loads and macro clock pins on the register
tree::

    pipe: cts: after repair, setup WNS -87.3 ps, TNS -2243.8 ps at SS; hold WNS 0.7 ps at FF, 13.5 ps at SS
    pipe: [INFO RSZ-0032] Inserted 3219 hold buffers.
    pipe: skew 158.2 ps at SS (insertion 232.9 to 391.1 ps), port registers worst -50.2 ps from the mean
    top:  cts: after repair, setup WNS -53.8 ps, TNS -338.1 ps at SS; hold WNS -10.4 ps at FF, 0.9 ps at SS
    top:  axi_clk registers +27.4 ps against the clk registers at SS (DR12 allows 30 ps)

The pipe's remaining setup misses end on the sampler's root-gate clones (``u_sampler_gate.u_icg_clone*``
ENA). At the top, the four pipes' clock pins are fed from one spine, so pipe 1 is early by 36.6 ps and
pipe 3 late by 52.3 ps against the top's registers; each pipe needs its own delay.

Global routes had no overflow on either level once the clock network was routed on M5 and above::

    pipe: route: global route, setup WNS -314.5 ps, TNS -9928.4 ps at SS; hold WNS -60.5 ps at FF
    top:  route: global route, setup WNS -158.6 ps, TNS -1870.0 ps at SS; hold WNS -166.2 ps at FF

Before that, the clock was routed on M2 and M3, and the top's history macro missed hold by 334.9 ps at
FF. The top's worst hold is still the history macro, whose clock comes down a long branch into the
west column. The pipe's detailed route was started from the saved global routes to learn its run
time: the first iteration ended with 38,266 violations after 31 minutes (largest classes end-of-line
keep-out on M2, spacing on M3, shorts on M2 and M3).

================================ ================ ================
Figure                           pipe             top
================================ ================ ================
Setup WNS after CTS and repair   -87.3 ps         -53.8 ps
Hold WNS at FF after repair      +0.7 ps          -10.4 ps
Global route overflow            0                0
Setup WNS at global route        -314.5 ps        -158.6 ps
Detailed route                   not finished     not finished
================================ ================ ================

Not done: a routed database, GDS, the ECO stage and any whole ``signoff run``. The next steps are a
root-gate enable taken straight from a flop in the intake, a delay per pipe clock pin at the top, and
a clock branch for the history macros that does not run the length of the west column.
