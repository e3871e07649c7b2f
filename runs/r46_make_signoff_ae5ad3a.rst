r46: make signoff of the RTL with the two faults mended
========================================================

r46 is the first ``make signoff`` of the RTL of ``ae5ad3a``, from a clean clone of ``ae5ad3a`` with an
empty build folder on a newly replaced machine (every earlier database was gone)::

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -k -j4 SIGNOFF_CORES=6 signoff        # from 16:28 UTC

The RTL changes of ``ae5ad3a`` answer two failing cases. A ``VOTE_SELECT`` write to a pipe that gets
one flow in every cycle had no B response while the descriptors lasted, and the ``STATUS`` read and
the interrupt clear behind it waited too, because the table read issued only in a cycle in which the
update left its bank free. The read's request now holds the vote pipeline's next sample in the FIFO for
one cycle. Synthesis had merged the four per-pipe reset registers with the core reset stage into
``core_rst_n_reg``, which drove the top's reset tree and all four pipes' ``rst_n`` pins along the
515 um row and was the start of flat timing's miss in r44. Each copy is now a register of its own,
kept by ``flow/synth.tcl`` and placed beside its pipe's pin by the top's global placement.

Two fixes went into the running clone. The top's global placement step of ``ae5ad3a`` looked for the
reset registers among DFF cells, but the floorplan's scan swap had made them SDFH, so the step would
have stopped the top's global placement. A scratch build (the pipe to placement, its placed abstract
as the top's views, the top to placement) showed this at 17:06, and ``c496273`` fixes it. The running
clone was fast-forwarded to ``c496273`` at 17:10, while the pipe was being routed and before any stage
of the top after synthesis had started. The pipe's global placement had run with ``ae5ad3a``'s file,
whose new step is not used at the pipe. The same pull brought the bench's new case (``832b19c``) into
the clone before any sign-off run, but revision B's patched copy of the RTL and bench had been made at
16:28 from ``ae5ad3a``'s bench. So r46 is not one run of one commit.

Synthesis
---------

``ccs_pipe`` 43,214 cells, ``ccs_top`` 18,032, 190,888 for four pipes and the top (r44's RTL:
43,263 and 18,257). ``flow/synth.tcl`` now checks that each kept register is still a register of its
own. With its keep lines removed, the check stops synthesis at both levels::

    ERROR: ... synth: register pipe_rst_n[0]_reg is not in the netlist (merged with an equal register?)
    ERROR: ... synth: register u_vote.reset_n_q_reg is not in the netlist (merged with an equal register?)

A synthesis of each level with yosys' debug messages on (``yosys -g``) lists the registers that
``opt_merge`` removes. Without the keep, the pipe's ``u_vote.reset_n_q`` merged into
``u_cand.reset_n_q`` and that into ``u_regs.count_event[10]``, and the four per-pipe resets were folded
into one bit by ``wreduce`` and then merged with ``core_stage_q[2]``. With the keep, no register of the
pipe is merged, and at the top only ``u_snapshot.row_base[0]`` and ``[2]``, which equal ``row_base[1]``
by arithmetic (each step adds K = 8), not copies for fanout.

Placement of the reset registers
--------------------------------

On the scratch top (placed around the placed pipe's abstract), the global placement printed::

    gplace: pipe_rst_n\[0\]_reg placed at (67.305, 181.360) um beside u_pipe0/rst_n
    gplace: pipe_rst_n\[3\]_reg placed at (440.553, 181.360) um beside u_pipe3/rst_n

and after detailed placement each register's origin lay within 0.7 um in x and 1.3 um in y of its pin. With estimated wires and ideal clocks at
SS, the path from ``pipe_rst_n[3]_reg`` to ``u_pipe3/rst_n`` is the register, one INVx1 and 23.3 ps of
slew at the pin, +782.9 ps of slack, and the long wire now lies between two of the top's registers
(``core_stage_q[1]`` to ``pipe_rst_n[3]_reg``, +432.3 ps).

Pipe
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - clock tree, after repair
     - -47.3
     - +7.3
   * - global route, after repair
     - -19.1
     - +6.8
   * - ECO round 1: 244 cells, 581 nets and 8,225 neighbours
     - -38.5
     - -40.9
   * - ECO round 2: 109 cells, 213 nets and 3,935 neighbours (first incremental try stopped on
       DRT-1231 at ``u_vote.r2_sweep_entry[6]_reg/SE``, the second routed with that net)
     - +22.8
     - +6.3
   * - ECO round 3: 11 cells, 24 nets and 558 neighbours (one DRT-1231 retry)
     - +24.5
     - +6.2

0 violations after every route. Round 1 made hold at FF worse, from -3.4 to -40.9 ps, and round 2
mended it; the paths were not read. Each incremental try of rounds 2 and 3 took up to 23 minutes, so
the pipe's ECO stage ran from 17:43 to 20:00, and the pipe was final at 20:04, 3 h 36 min after the start (r44: 1 h 35 min).

``signoff run signoff/ccs_pipe.toml``: **SIGNOFF PASS**, 27 checks (slack 36 of 36, clocks 10 of 10,
electrical 13 of 13, drc, lvs, equiv, gatesim, bench 13 of 13 with the new case, coverage, mutants 29
of 30 and 20 of 20, ir, power and goals among them)::

    SIGNOFF PASS ccs_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +24.5 ps at SS, hold +2.7 ps at FF (the flow read +6.2 ps), cell area 7,270.3 um2. The pipe's
own checks that ran: scan shift (10 chains) and port skew pass; the four-state simulation passes.

Revision B of the pipe
----------------------

Revision B's pipe ECO stopped at its first step on the new netlist::

    Error: eco_b_pipe.tcl, 45 eco_b: _44284_ is not a AND3* in this netlist

The script named two synthesized cells of the earlier netlist. On ``ae5ad3a``'s netlist
``vote_replace`` is an AND2 of the miss term and ``count_within``, the decrement a NOR2 of the hit
term and ``count_within``, and the ``REPLACEMENTS`` counter's AND3 takes ``count_within`` too.
``2c335f8`` finds the gates by structure from the kept nets and moves every load of
``count_within`` to NAND2(~``count_within``, age term). Its edit step, run by hand on r46's final
pipe at 20:58, printed::

    eco_b: count_within _15290_ with 3 loads, replace _69697_, decrement _44975_, age term _38694_, hit term _14943_
    eco_b: spares spare_grid148_nand2x1 at 2.2 um and spare_v4_34_nand2x1 at 3.1 um
    eco_b: 6 nets routed again globally

Its detailed route was started by hand in r46's build folder (the recipe's commands, since ``make``
in that folder would have redone the pipe's stages for the commits pulled in). Its first try routed with 0
violations (``eco_b: detailed route left 0 violations``, 21:27). Its finish and ``signoff run
signoff/ccs_pipe_b.toml`` were not run, so whether the edit is equal to revision B's RTL is not
known yet.

Top
---

Synthesis, floorplan, global placement (the reset registers at the same places as on the scratch
top), placement, scan and the clock tree ran; after the tree's repair the flow read setup -8.0 ps at
SS and hold +8.8 ps at FF. The global route had no overflow, and after its repair the flow read
setup -15.3 ps at SS and hold +7.3 ps at FF. The detailed route was still running at 21:30, when the
run was stopped with the session, so the top's ECO, finish, the top's and revision B's sign-off, the hand-off and the own
checks that need the routed top (port skew of the top, SLVT, spares, idle power, flat timing, the
top's scan) were not reached.

What was not run
----------------

Sign-off of ``ccs_pipe_b``, ``ccs_top`` and ``ccs_top_b`` on the current RTL, flat timing with the
per-pipe reset registers, idle power, and ``make handoff``. The clk to axi_clk slack report
(``flow/clock_pair_slack.tcl``) was run only on the scratch placed top, to check its commands; its
figures there (ideal clocks, no tree) mean nothing.

Continued at 871cf36
--------------------

The next session found r46's build folder intact and continued it in place at ``871cf36``, which adds
revision B's script fixes (``2c335f8`` for the pipe, ``871cf36`` for the top) to the clone's
``c496273``. Between ``ae5ad3a`` and ``871cf36`` the content stamps of five stages differ. Three are
stages not yet run or run by hand with the current script (revision B's ECO at both levels, the
patched copy of revision B's RTL and bench). The other two are the global placements: the top's ran
after the pull with ``c496273``'s ``flow/gplace.tcl``, and the pipe's with ``ae5ad3a``'s, whose only
difference is the master match of the reset-register step that the pipe does not use. So the stamps
were rewritten from the current files and the outputs of finished stages dated after them, and
``make -k -j4 SIGNOFF_CORES=6 signoff`` went on from the top's route (from 22:38 UTC). Revision B's
copy of the RTL and bench was made again with the bench case of ``832b19c``.

.. list-table::
   :header-rows: 1

   * - Configuration or check
     - Result
   * - ``ccs_pipe`` (again, on the bench of ``871cf36``)
     - SIGNOFF PASS, 27 checks, setup +24.5 ps at SS, hold +2.7 ps at FF
   * - ``ccs_pipe_b`` (revision B's pipe edit of ``2c335f8``, finished by ``make``)
     - SIGNOFF PASS, 28 checks, equivalence, frozen and lvs among them; setup +24.5 ps, hold +2.6 ps
   * - scan shift and port skew of the pipe, four-state simulation of the top
     - pass (10 chains; 316.2 ps; no control output unknown)
   * - revision B's top edit (``871cf36``), logic only, on the top with its tree
     - proved equal to revision B's synthesis (11,702 points); the swapped control fails (2 unproven)

The top's detailed route ended with 0 violations, and the flow read setup +3.8 ps at SS and hold
-12.3 ps at FF on it. Its three ECO rounds did not converge::

    eco: after the ECO, setup WNS 2.2 ps, TNS 0.0 ps at SS; hold WNS -9.9 ps at FF, -15.4 ps at SS     (round 1)
    eco: after the ECO, setup WNS 18.2 ps, TNS 0.0 ps at SS; hold WNS -17.1 ps at FF, -17.8 ps at SS   (round 2)
    eco: after the ECO, setup WNS -40.4 ps, TNS -1765.4 ps at SS; hold WNS -38.6 ps at FF, -4.0 ps at SS (round 3)

Round 3 met 1,502 endpoints with hold violations (-17.2 ps, TNS -4,284 ps) and added 517 hold buffers
among 2,357 changed cells, so its route took 15,469 nets again. The finished top's worst setup path starts
at ``u_snapshot.snapshot_taken_reg``, whose leaf driver ``clkbuf_leaf_3_clk_regs`` had 76.9 ps of
delay at SS after round 1 and 136.2 ps after round 3. The make run was stopped there, because the top,
revision B's top and the top's own checks would only have measured this layout. The top's scan shift
(9 chains), SLVT share (9.57%) and spares (3.11%) passed on it before the stop, and port skew failed
(``u_pipe0`` 37.6 ps from the top's clk registers at SS).

Two causes are in the logs. First, the clock-slew step of rounds 2 and 3 sized up ``clkbuf_1_0_1_clk``
for one clock gate's pin, but that buffer drives 271 clock buffers and 1,997 sinks, so each size moved
a whole subtree against the rest. Second, clock cells that the step resized or whose nets it rerouted
got slower, not faster: ``strip_cluster_44`` (six port registers of ``time_base``) went from 69.1 ps
at SS to 96.4 ps at FF when sized from BUFx4 to BUFx8, and its registers then missed hold against
their input ports by 21 ps.

As a trial, the clock-slew step was changed in the run's clone (not committed) to give every pin over
the limit on a net that also drives clock buffers a buffer of its own, in place of a larger driver.
Rounds 2 and 3 were run again from round 1's database with it, using ``make``'s recipes.
Round 2 then buffered the clock gate's pin, but also two pins of a leaf that carried round 1's far-pin
buffers, and it ended at setup +22.3 ps and hold -21.0 ps at FF (``time_base_q[8]_reg`` behind
``strip_cluster_44``). Its round 3 met 2,145 changed cells and was stopped in its detailed route.

The extracted wires show why the resized clock cells got slower. Each resized cell's nets are routed
again (globally from M5 up, then by the incremental detailed route), and the new routes carry far more
resistance than the clock tree's own. From the SPEF of the routed top to that of round 1:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (8_route)
     - After round 1
   * - ``drop_2_net`` (strip trunk, input of the resized ``strip_cluster_45``)
     - 34.0 fF, 2,839 ohm
     - 50.3 fF, 5,630 ohm
   * - ``strip_cluster_44_net``
     - 10.6 fF, 1,430 ohm
     - 13.2 fF, 3,106 ohm

In the first try's round 3, ``clknet_3_2_0_clk_regs`` (ahead of ``clkbuf_leaf_3_clk_regs``) went from
29.4 fF and 3,217 ohm after round 1 to 43.1 fF and 4,758 ohm.

Second trial: the clock-slew step in round 1 only
-------------------------------------------------

Rounds 2 and 3 were run once more from round 1's database, with ``make``'s recipes and the committed
``flow/eco.tcl`` but ``CLOCK_SLEW_SS_PS`` empty, so that only round 1 resized clock cells. This is the
behaviour that ``70af724`` then made the flow's.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Setup at SS after the route (ps)
     - Hold at FF after the route (ps, flow)
   * - 1 (as before)
     - 265
     - +2.2
     - -9.9
   * - 2
     - 77
     - +19.5
     - -12.6
   * - 3
     - 4
     - +19.3
     - -19.8

The flow's hold figures after the route come from a session that reads the SDC before its wires.
``signoff run signoff/ccs_top.toml --only slack,electrical,clocks,corners,parasitics`` on the finished
top read setup +19.3 ps and three misses, all on clock nets that round 1 had routed again::

    fail hold/func/SS: -0.024876 ns (at least 0), time_base[6] to time_base_q[6]_reg/D; 1 of 11683 endpoints miss
    fail slew/func/TT: 78.426 ps (at most 60), time_base_q[6]_reg/CLK; 5 of 5334 pins over
    fail slew/func/SS: 4 pins over; worst drop_6/A 0.4735 ns (at most 0.32), drop_7/A 0.4675 ns (at most 0.32)

The five clock pins are the ``time_base`` port registers behind ``strip_cluster_44``, on the strip trunk
whose resistance round 1 doubled, and ``drop_6`` and ``drop_7`` are drops of the ``cfg_addr`` clock
gate's tree, beside a far-pin buffer of round 1. So round 1's own clock edits are what remains: the next
step is to make the clock-slew step keep the tree's routes (or not resize at all) and to measure it on
this database. ``flow/clock_pair_slack.tcl`` on this top read clk to axi_clk setup +221.5 ps at SS and
hold +58.8 ps at FF, axi_clk to clk setup +46.0 ps at SS and hold +9.4 ps at FF (``request_wdata[25]_reg``
to ``cfg_wdata[25]_reg``).

Not run on any top of this record: the full sign-off of ``ccs_top`` and ``ccs_top_b``, revision B's
top ECO with its route, flat timing, idle power and the hand-off.

The pictures of this top (``doc/images/ccs_top_units_r46.png`` and ``ccs_top_signal_routes_r46.png``)
were drawn from its finished database by ``make pictures`` in the run's build folder.
