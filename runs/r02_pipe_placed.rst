r02: pipe placed on the lint-clean RTL
======================================

``make place-pipe`` on the netlist of the lint-clean RTL (45,564 cells, 8,867 flops, 293 clock
gates, 14.1% SLVT at synthesis)::

    floorplan: pipe die 115.776 x 176.040 um, core 114.048 x 173.880 um, starting utilization 53.9%
    spares: 217 clusters on a 12 x 19 grid, 1773 cells, 202.9 um2, 3.00% of 6757.3 um2
    timing: setup WNS 32.9 ps, TNS 0.0 ps at SS; hold WNS -14.8 ps at FF, 11.8 ps at SS
    timing: V4 result registers, 82 pins, worst setup slack 217.5 ps at SS (u_vote.r1_resident_reg/D)

The pipe is 115.8 um wide instead of the planned 82 um. Its synthesized cell area is 6,751 um2
against the plan's 3,800 um2, and 8,867 scan flops alone are 3,135 um2, so the outline was set from
the synthesis at 54% as the plan allows.

Change between two place runs of this netlist: ``scan_en`` is now released from case analysis while
``buffer_ports`` and ``repair_design`` run, and held at 0 again for the report. Before, its 9,000
loads stayed unbuffered because the resizer leaves a constant net alone.

================== ========== ==========
Figure             before     after
================== ========== ==========
WNS at SS          +30.3 ps   +32.9 ps
Hold at SS         -7.3 ps    +11.8 ps
================== ========== ==========

``make check-floorplan`` passed every item (starting utilization 53.87%, 75 spare gates within 10 um
of the V4 cells). The worst path ends on the sampler's root clock-gate enable, which will lose the
gate's subtree insertion once the clock tree is built (see r06).
