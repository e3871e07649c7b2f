r43: the top's clock-slew miss on r42's routed top (trial T43)
==============================================================

r42's top and revision B failed sign-off on one clock pin, ``cfg_addr[39]_reg/CLK``, at 104.53 ps of
slew at TT against 60 ps. Trial T43 ran the top's three ECO rounds again on r42's routed top
(``8_route.odb`` of r42's clean build of ``dc54750``, in a scratch folder with r42's pipe and views),
with ``make``'s own recipe (``make -o build/ccs_top/8_route.odb build/ccs_top/8_eco3.odb``), then the
finish stage by ``make`` and ``signoff run signoff/ccs_top.toml --only
slack,electrical,clocks,corners,parasitics -j 6``. It decided the ECO changes of ``a1f9d51``,
``3ceabed`` and ``7003a36``. Figures below are the flow's own unless marked as sign-off's; slews at a
pin are read with ``report_slews`` on the round's database and extraction, as the minimum and maximum
over the three corners (the maximum is SS).

Cause
-----

The global router keeps on the clock layers (``set_routing_layers -clock``, M5 up here) only clock nets
that drive no register: a net with a register clock pin on it is a leaf and goes to the signal layers
(the router's own rule for a non-leaf clock). The routing stage had still put the leaf on M6 (124 um).
Round 1's clock step sized its driver up; the round's one incremental global route then routed the
changed net again on the signal layers and gave it 140 um of M2 guides (r42 record). A net's layers are
fixed when the incremental route opens, so raising the signal layers inside an open incremental route
does nothing for it.

The leaf itself: 8 registers, of which 7 lie within 29 um of the driver ``clkbuf_2_0__f__14145_`` (x
398.7 um) and ``cfg_addr[39]_reg`` alone lies 97 um away (x 302.5 um). The slew at that pin is the far
branch's wire; a larger driver does not mend it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it changed
     - Result
   * - A (not committed)
     - the clock nets of the clock steps routed again in a global route of their own, with
       ``set_routing_layers -signal M5-M7`` given after ``global_route -start_incremental``
     - round 1's guides for the leaf: M2 65 um, M3 33 um, M4 194 um, none from M5 up. Stopped in round 1
   * - probe (a script on r42's ``8_route.odb``, not committed)
     - the signal layers raised before ``global_route -start_incremental``, the driver resized, its
       net's wire dropped, the route closed; then a second incremental route on M2-M7
     - guides on M6 128 um of 153 um; unchanged by the second incremental route
   * - B (``a1f9d51``, ``ECO_CLOCK_LAYERS``)
     - the clock steps run in an incremental global route of their own, opened with the signal layers
       from ``CLOCK_MIN_LAYER``; their cells are legalized and kept in place, their nets' wires dropped
     - round 1: 8 nets routed from M5 up (91.2 of 698.8 um of guides below M5, the pins' access); the
       leaf's wire on M6 121.5 um; setup +22.8 ps, hold +0.6 ps at FF; ``cfg_addr[39]_reg/CLK`` 62.4 to
       72.1 ps, the leaf's 7 other registers at most 37.6 ps, the driver's output (BUFx16f) 33.5 ps. The
       far pin would still miss 60 ps at TT; stopped after round 1
   * - C (``3ceabed``, ``CLOCK_FAR_UM``)
     - with B, a register over 55 ps at SS that lies more than 40 um from its leaf's driver, while other
       registers of the leaf lie nearer, gets a BUFx4 of its own beside it, fed from the leaf; the
       driver keeps its size
     - round 1 (246 to 242 cells, 486 nets, 4,026 neighbours, 0 violations after the route): two pins
       buffered, ``cfg_addr[39]_reg/CLK`` (75.7 ps at SS, 97.0 um) and
       ``u_snapshot.u_read_gate.u_icg/CLK`` (64.0 ps, 101.2 um); after the route ``cfg_addr[39]_reg/CLK``
       8.7 to 15.6 ps, the gate 9.2 to 17.4 ps, the worst register clock pin 50.3 ps at SS
       (``spare_grid55_flop``); setup +23.4 ps, hold +3.1 ps at FF. Round 2 then counted the new
       buffers' inputs (90.8 and 66.9 ps, the far wires' slew) as the leaves' worst pins and chained a
       second buffer ahead of each: a fault of the step
   * - D (``7003a36``)
     - C with only the registers' and clock gates' clock pins counted, as sign-off counts them
     - rounds 2 and 3 run again on C's round 1, which D repeats (the two pins it buffered are register
       and gate pins, and no other net's decision changes). Round 2: no clock change, 41 cells, 82
       nets, 1,100 neighbours, setup +24.1 ps, hold +6.2 ps at FF; round 3: 10 cells, 19 nets, setup
       +24.0 ps, hold +8.7 ps; 0 violations after each route

Sign-off of D's layout (partial)
--------------------------------

The finish session by its command line (``make``'s finish target in the scratch folder went on to
rebuild the pipe from synthesis, since the folder's stamps were empty, and was stopped; it had
rewritten the scratch reference's synthesis, floorplan, grid and global placement of the pipe, not its
routed files), then ``signoff run signoff/ccs_top.toml --only
slack,electrical,clocks,corners,parasitics -j 6``::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.943 setup_slack_ns=0.015226 hold_slack_ns=0.008689
    SIGNOFF PARTIAL ccs_top (not signed off)

The worst clock-pin slew at TT is 37.6 ps (``clock_slew_ps``; r42: 104.53 ps), port skew 22.7 ps,
setup +15.2 ps at SS and hold +8.7 ps at FF. This is a trial on r42's routed top, not a sign-off:
drc, lvs, equivalence and the rest were not run on it, and revision B was not built on it. The
release build with ``7003a36`` is r44.

Flat timing's reset path, read again on r42
-------------------------------------------

A copy of ``checks/flat_timing.tcl`` (not committed) that stops after reading the constraints and
reports the path with slews, run on r42's routed netlists and SPEF (function mode, SS): the reset leaves
the top's ``core_rst_n_reg`` through ``place3962`` (BUFx2 driving 26.9 fF, 131.7 ps of slew),
``place3961`` and ``place3960`` (BUFx5) and ``wire6203`` (BUFx16f, 29.5 ps at its output). The net of
``wire6203`` carries 35.4 fF into ``u_pipe3``, and the pipe's first hold buffer ``hold10723`` sees
122.2 ps of slew after 39.2 ps of wire, where the pipe's own sign-off drives ``rst_n`` from a BUFx4
(its SDC) and the top's sees only the view's pin. Neither level times the joined net. A buffer at each
pipe's ``rst_n`` pin in the top, a stronger reset tree in the top, or an input slew for the pipe's reset
from the top's wire remain the candidates; none was tried in this session.
