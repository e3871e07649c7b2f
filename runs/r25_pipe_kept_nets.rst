r25: the pipe with revision B's nets kept and the macro leaves sized
====================================================================

The RTL is that of ``b4ea994``. This pipe was built by ``make route-pipe`` at the committed thread
counts from a build folder that started with the synthesized netlist, with the flow of ``af3d89d``:
r23's flow plus two changes. ``vote_replace`` and ``vote_stale`` are set ``dont_touch`` before the
timing-driven global placement, which had removed the buffer on ``vote_replace`` in r19 and r23, so
that the spares' ECO cluster is anchored on the gates that revision B changes (design review RB2).
A leaf buffer that drives a macro's clock pin is sized to BUFx12f, since a spare flop on a vote
bank's leaf read 90.9 ps of clock slew on r23's tree estimate.

Results
-------

Spares beside the revision B logic, on the placed pipe::

    spares: 36 gates and 0 flops beside 12 cells of v4 at 82.7 100.9

52 spare OR2, AO22, NAND2 and NOR2 stand within 10 um of the three gates that revision B changes
(``_44254_``, ``_44284_``, ``_69829_``), against 30; r23 had 16.

Stage figures, with r23's for comparison::

    timing: setup WNS 40.5 ps at SS; hold WNS -14.6 ps at FF                          (placed; r23 53.0, -14.5)
    cts: after repair, setup WNS 2.9 ps, TNS 0.0 ps at SS; hold WNS 7.8 ps at FF      (r23 -78.1, 2.3)
    route: global route, setup WNS -97.5 ps, TNS -4903.2 ps at SS; hold WNS 2.7 ps at FF
    route: global route after repair, setup WNS -73.4 ps, TNS -236.2 ps at SS; hold WNS 4.1 ps at FF  (r23 -27.1)

The worst paths after the repair at global route are again the three I1 compare endpoints, from
``u_intake.queue_high[13]_reg`` (-73.4, -71.7 and -71.3 ps); the next is -11.1 ps. The clock slew on
the tree's estimate at TT is 26.8 ps at the threshold entries and 69.9 ps at worst, at
``spare_grid60_flop``, whose leaf also drives both clock pins of vote bank 0 (2 x 25 fF) from 40 um
away: sizing the leaf took the worst from 90.9 ps, but the macro pins need leaves of their own.

The detailed route ended with no violation after 8 passes::

    r25: 20875 4746 4740 273 26 7 7 0
    r23: 21069 4933 4700 267 15 1 0

``flow/finish.tcl`` on the routed database (by hand, 8 threads, in a folder of its own)::

    finish: extracted, setup WNS -56.6 ps, TNS -218.6 ps at SS; hold WNS -4.5 ps at FF, 19.6 ps at SS
    r23:    extracted, setup WNS -55.7 ps, TNS -158.1 ps at SS; hold WNS -3.2 ps at FF, 14.6 ps at SS

The three I1 compare endpoints miss by 56.6, 55.8 and 55.2 ps, and a fourth path, from
``cfg_addr_in[3]_reg`` to a threshold entry's clock gate enable, by 34.9 ps (the entry's write
decode; r23 had it above zero). The two changes did what they were for and left the pipe's timing
where r23's was.

Not run
-------

The route stage's log was overwritten when a later ``make final-pipe`` in the same build folder
started the stages again (a flow file of the worktree it ran from had changed); the figures above
were read from the log before that, and the routed database was kept. The ECO stage, the views and
the sign-off run were not run on this pipe in this round.
