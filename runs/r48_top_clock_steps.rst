r48: the top's ECO clock steps on sign-off's terms, on r46's routed top
=======================================================================

r48 takes up r46's routed top (RTL ``ae5ad3a``, flow of ``871cf36``), whose ECO rounds had not
converged (r46's record), and asks what sign-off itself reads on it before any ECO. The answer changed
the ECO's clock steps (``8f548b6``, ``2083932``). The ECO stages were then run again in r46's build
folder, which had survived from the last session, and ``make signoff`` went on from there.

Sign-off on the routed top, before any ECO
------------------------------------------

``signoff run signoff/ccs_top.toml --only slack,electrical,clocks -D layout_dir=<folder>`` with the
routed database ``8_route.odb`` linked in as ``6_final.odb``::

    fail slew/func/SS: 30 pins over; worst drop_6/A 0.4737 ns (at most 0.32), drop_7/A 0.4677 ns (at most 0.32)
    fail slew/func/TT: 11 pins over; worst _19719_/A1 0.3289 ns (at most 0.32), _19711_/A1 0.3288 ns (at most 0.32)
    fail hold/func/SS: -0.064555 ns (at least 0), spare_grid130_flop/QN to cfg_addr[40]_reg/SI; 1 of 11683 endpoints miss
    fail slew/func/TT: 68.613 ps (at most 60), list_valid[7]_reg/CLK; 3 of 5334 pins over      (clocks)
    port_skew/func/SS/clk: 0.037723 ns (at most 0.04715), spare_grid79_flop/CLK; 0 of 22 port registers over

Setup passed at every corner. Four findings followed.

* Clock slew: only three register clock pins were over 60 ps at TT (``list_valid[7]_reg`` 68.6 ps,
  ``spare_grid122_flop`` 61.3 ps, ``slave_rst_n_reg`` 61.2 ps). The ECO's step had judged slew at SS
  against 55 ps and changed eight clock nets. The ratio of SS to TT runs from about 1.05 where the
  wire gives most of the slew to 1.44 where the driver does (``strip_cluster_45_net``: 65.5 ps at SS,
  45.4 ps at TT). The clock gates ``u_merge.u_list_gate`` and ``u_snapshot.u_read_gate`` read 83.2
  and 82.4 ps at TT in the flow's session and were not listed by sign-off's clock slew item, which
  counts registers' clock pins; the step had buffered one of them on a net that drives 271 clock
  buffers.
* Port skew passed (37.7 ps at SS against 47.15 ps), while the ECO moved four port registers to
  other leaves at its 30 ps threshold. Their leaves were routed again on the signal layers
  (``strip_cluster_44_net``: 60 um on M6 and M7 before, 63 of its 77 um on M2 to M4 after round 1,
  from 1,430 to 3,106 ohm), and ``time_base_q[6]_reg`` then missed hold.
* The 473.7 ps at ``drop_6/A`` and ``drop_7/A`` was there before any ECO: the ``cfg_addr``
  registers' clock gate, an ICGx1, drives its three drop buffers over 124 um of M6. repair_design
  leaves clock nets alone, so no round had mended it.
* The two history SRAMs' macro leaf buffers were fed from strip trunks (``drop_1_net``,
  ``strip_tap_3_net``), which were then routed again, though sign-off listed no pin of those leaves.

A session with the typical views on the flow's own extraction (``flow/clock_slew_tt.tcl``) read
68.6 ps at ``list_valid[7]_reg``, the same figure as sign-off.

Changes
-------

``8f548b6``: the clock-slew step reads TT in that session and counts registers only; a net that
also drives clock buffers or gates is left as routed; the top's macro clock pins keep their leaves
(``ECO_MACRO_LEAVES_ccs_top = 0``); port registers move only past 42 ps; clock gates whose loads see
more than 256 ps at SS (320 ps less the 20% margin) get the next larger gate; and a moved port
register is no longer placed and routed again after the clock steps' own route.

Round 1 with these changes, run by hand with ``make``'s recipe in a folder of its own on r46's
``8_route.odb`` (so that r46's files stayed as they were):

.. list-table::
   :header-rows: 1

   * - Round 1
     - r46 (flow of ``70af724``)
     - r48 (flow of ``8f548b6``)
   * - clock cells changed
     - 10 (2 macro leaves, 7 far-pin buffers, 1 strip driver resized), 4 port registers moved
     - 5 (4 far-pin buffers, ``_26738_`` ICGx1 to ICGx2), no register moved
   * - nets routed again by the clock steps
     - 24
     - 11
   * - flow after the route, setup at SS / hold at FF / hold at SS
     - +2.2 / -9.9 / -15.4 ps
     - +11.8 / +5.8 / +13.2 ps

``signoff run --only slack,electrical,clocks`` on that round-1 database passed slack (36 of 36 items;
setup +11.8 ps at SS, hold +9.8 ps at FF) and electrical (13 of 13), and failed clocks on one pin::

    fail slew/func/TT: 61.427 ps (at most 60), u_merge.compare_valid_reg/CLK; 1 of 5334 pins over

``u_merge.compare_valid_reg`` sits on ``clknet_leaf_51_clk_regs``, the leaf whose far pin
``list_valid[7]_reg`` round 1 had buffered; routed again, the leaf gave it 61.4 ps where it had
55.4 ps, and the step did not run in rounds 2 and 3. ``2083932`` runs the clock steps in every round
and gives every register over the TT limit a buffer of its own where its leaf also has registers under
the limit, whatever its distance; only a leaf whose every pin is over gets a larger driver. Round 1's
edits on this top are the same under that rule (its four pins were 82 to 119 um from their drivers, on
leaves with registers under the limit).

Rounds 2 and 3, finish
----------------------

The ECO stages of r46's build folder were run again at ``2083932`` and ``4dc7c60`` (below how), from
the routed top of r46. Round 1 made the same database as the trial above (same MD5 sum). The rounds'
own lines::

    round 2: clock pin u_merge.compare_valid_reg/CLK at 61.4 ps at TT, 31.4 um from its leaf's driver clkbuf_leaf_51_clk_regs, given a buffer of its own
    round 2: clock pin spare_grid92_flop/CLK at 58.0 ps at TT, 47.2 um from its leaf's driver clkbuf_leaf_51_clk_regs, given a buffer of its own
    round 2: clock pin spare_grid61_flop/CLK at 58.3 ps at TT, 54.8 um from its leaf's driver clkbuf_leaf_51_clk_regs, given a buffer of its own
    round 2: 26 cells added or resized
    round 3: 0 far clock pins given buffers; 0 cells added or resized
    finish:  extracted, setup WNS 11.1 ps, TNS 0.0 ps at SS; hold WNS 5.6 ps at FF, 11.2 ps at SS

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Setup at SS after the route (ps, flow)
     - Hold at FF after the route (ps, flow)
     - Detailed-route violations
   * - 1
     - 250
     - +11.8
     - +5.8
     - 0
   * - 2
     - 26
     - +11.1
     - +5.6
     - 0
   * - 3
     - 0
     - +11.1
     - +5.6
     - 0

How the build folder was carried on
-----------------------------------

The folder held r46's pipe (signed off at ``871cf36``) and r46's routed top. Between ``871cf36`` and
``4dc7c60`` only the ECO stage's script and settings changed, and at the pipe they take the same path
(``CLOCK_SLEW_TT_PS``, ``CLOCK_GATE_SLEW_PS``, ``PORT_ECO_PS`` and ``ECO_CLOCK_LAYERS`` are empty
there, and ``ECO_MACRO_LEAVES`` is not 0). So the content stamps of the ECO stage were written again
from the current files, the pipe's stamp was dated as before, and the top's ECO outputs were moved
aside. ``make -k -j4 SIGNOFF_CORES=6 signoff`` at ``2083932`` then signed off ``ccs_pipe`` and
``ccs_pipe_b`` again and ran the top's round 1 once more, although the trial's identical database was
in place (the cause of that rebuild was not found: asked for that database alone, ``make -d`` found
nothing to remake). Round 2 of that run was stopped when its log showed the fault that ``4dc7c60``
mends. Round 2, round 3, the finish and the clock-skew report were then run by hand with ``make -n``'s
recipes of ``4dc7c60``. The sign-off of the top, revision B's top and the top's own checks ran under
``make`` with ``-o`` on the top's databases up to ``8_eco3.odb``, so that it would not build them again;
on the way it wrote the pipe's timing views again from the same database and scripts. So r48 is not one
run of one commit; r49, a clean ``make signoff`` started beside it, is to be that run.

Sign-off and the own checks
---------------------------

``ccs_pipe`` and ``ccs_pipe_b`` gave SIGNOFF PASS again at ``2083932`` (27 and 28 checks; their lines
are in that ``make`` run's log, since a later start of ``make`` that was stopped at once emptied their
sign-off folders). ``signoff run signoff/ccs_top.toml --record -j 6`` on the finished top::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 1 pins over; worst u_snapshot.u_shadow_gate.u_icg/SE 0.321 ns (at most 0.32)
    FAIL  rtl          5 of 6 items passed
            fail registers: 7 of 5267 registers' next states differ from the RTL: u_snapshot.port_addr[1], ... [7]

design, size, structure, bench, coverage, equiv, placement, crossings, grid, gatesim, parasitics,
corners, power, macros, exceptions, constrained, sdc, ir, lvs, routing and mutants passed as well; drc
had not ended when the session stopped. ``equiv`` proves
the final netlist equal to the synthesized one, so the ``rtl`` difference lies between the RTL and
synthesis. ``u_snapshot``'s RTL is the same as at ``b4ea994``, whose top passed ``rtl`` in r44;
``ae5ad3a`` changed ``flow/synth.tcl`` to keep the per-pipe reset registers. The check's own files
name the registers but hold no counterexample. The cause was found on a scratch copy. ``row_base`` counts in steps of K = 8 from a reset value whose low bits are 0,
so its bits 1 and 2 are always 0, and the synthesized netlist has no register for them
(``u_snapshot.row_base[0]_reg`` and ``[3]`` to ``[7]`` remain). From free start states the RTL's
``row_base[2:1]`` can be 1, and ``port_addr <= row_base + rank`` then differs in bits 1 to 7 only, as
the check reports: a difference in states that reset cannot reach. With the RTL changed in that copy
to store only ``row_base[7:3]`` (the low bits tied to 0, the same function after reset),
``signoff run signoff/ccs_top.toml --only rtl`` on the same final netlist passed (6 of 6 items, 92 s).
That change was not made in the project: it is an RTL change after layout, and whether to make it or
to list the check as the tool's limit is open. The
scan-enable pin is one of 64 loads of ``net6225``, driven by the repair buffer ``wire6227``
(BUFx24); the net is the same in round 1's database, whose partial sign-off passed electrical, so the
1 ps came from the later rounds' routes beside it, which the flow's repair with its 20% margin did not
see.

The top's own checks under ``make``: scan shift through the 9 chains, port skew 17.2 ps (pipes'
registers against the top's ``clk`` registers), SLVT 10.46%, spares 3.20%, four-state reset
simulation: all pass. Flat timing across the hierarchy (``checks/flat_timing.tcl``, both netlists
and their SPEF) passed all six runs: function at SS setup +11.1 ps and hold +21.9 ps, at FF hold +6.2
ps (inside the pipes), shift hold +6.2 ps at FF. r44 had missed it by 2.5 ps on the merged reset
register, which ``ae5ad3a`` replaced by one register a pipe, so its row left ``signoff/pending``.
Idle power (``checks/power_ratio.py``) read 22.81% of full load at TT (a pipe alone 19.48%), against
15%, and stays on its pending row. Revision B's top edit routed with 0 violations; ``ccs_top_b``'s sign-off had passed design, size,
structure, crossings, bench, equiv, coverage and frozen, and had not ended at the stop. ``flow/clock_pair_slack.tcl`` on
the finished top read ``clk`` to ``axi_clk`` setup +224.6 ps at SS and hold +55.3 ps at FF, and
``axi_clk`` to ``clk`` setup +34.2 ps at SS and hold +10.2 ps at FF (+28.9 ps at SS).
