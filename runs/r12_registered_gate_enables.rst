r12: registered root-gate enables and the stock clock tree
===========================================================

The trees of r11 cloned every clock gate to its loads, because the sampler's root gate took its enable
through the threshold read and the depth compare. With whole gates and the stock tree builder, the
same placed pipe (the RTL of r09) read as follows after the tree and repair::

    cts: before repair, setup WNS -179.2 ps, TNS -1000.5 ps at SS; hold WNS -92.9 ps at FF, -91.0 ps at SS
    cts: after repair, setup WNS -163.3 ps, TNS -791.4 ps at SS; hold WNS 5.9 ps at FF, 24.4 ps at SS
    [INFO RSZ-0032] Inserted 3297 hold buffers.

Every remaining miss but one ended on ``u_intake.u_sampler_gate.u_icg`` ENA. The builder balanced the
gated branches by delaying the free ones (87 delay buffers), and gated registers saw about 415 ps of
insertion at SS. The other miss was the vote bank's read address from ``v1_index`` (-69.6 ps), on
which hold repair had placed five buffers for the bank's 50 ps hold.

The RTL was then changed so that every root gate's enable comes from registers through one or two
gates (commit ``b4ea994``): the intake keeps each descriptor in one of two slots for two cycles and
loads I2 from the slot, the sampler, vote, FIFO, ring and list gates take registered terms, and the
ring's 128 per-queue gates became load enables. The function is unchanged (ten bench runs at both
levels, mutants as in r07, four-state run, 100% line and branch coverage).

The new pipe was placed and given the stock tree with ``make place-pipe cts-pipe`` (4 threads)::

    43263 cells at synthesis (42,537 before), 167 clock gates (293 before)
    timing: setup WNS 18.1 ps, TNS 0.0 ps at SS; hold WNS -15.0 ps at FF, 11.9 ps at SS
    timing: V4 result registers, 82 pins, worst setup slack 192.7 ps at SS
    cts: before repair, setup WNS -33.6 ps, TNS -715.9 ps at SS; hold WNS -64.8 ps at FF, -66.3 ps at SS
    cts: after repair, setup WNS 3.9 ps, TNS 0.0 ps at SS; hold WNS 6.4 ps at FF, 22.2 ps at SS
    [INFO RSZ-0032] Inserted 1342 hold buffers.
    clk ss 9197 registers, insertion 315.1 to 379.7 ps, skew 64.6 ps
    port registers: 639, worst +30.1 ps from the mean at SS (allowance 47.2 ps)

================================ =============== =============== ===============
Figure (pipe, SS)                r11, clones     r09 RTL, stock  b4ea994, stock
================================ =============== =============== ===============
Setup WNS after the tree         -87.3 ps        -163.3 ps       +3.9 ps
Setup TNS after the tree         -2243.8 ps      -791.4 ps       0
Hold WNS at FF                   +0.7 ps         +5.9 ps         +6.4 ps
Hold buffers                     3,219           3,297           1,342
Port registers from the mean     -50.2 ps        -               +30.1 ps
================================ =============== =============== ===============

On the synthesized pipe without a clock tree, ``checks/power_ratio.py --activity saif --sweep-period
65536`` gave an idle ratio of 10.92% at TT (1.206 mW idle, 11.048 mW full) and 16.74% at SS, against
11.50% and 17.23% for the RTL before the change with the same script.

The worst placed path is now the congested flag into ``valid1`` and ``slot_select1`` (+18.1 ps), which
ends on leaf registers and so keeps its slack after the tree. Not judged here: routing, and the
candidate buffer's gate, which still takes ``offer_valid`` through the floor compare (494 ps of slack
at synthesis with ideal clocks).
