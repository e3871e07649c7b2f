r32: gating the registers that idle does not need
=================================================

On r28 the block idles at 21.64% of its full sampling load at TT over one 65,536-cycle sweep period
(``checks/power_ratio.py`` on the routed netlists of both levels with their SPEF), against 15%. A pipe
alone reads 18.65% and the top's own cells 51.43%. This run finds where the idle power goes, gates in
the RTL what idle does not need, and estimates the effect. The RTL of this run is ``5d57f96`` on the branch ``idle-gating``, which is not merged into main (see
the last section).

Cause
-----

The power script's OpenSTA sessions were repeated on r28's netlists, SPEF and SAIF dumps with the
power of every instance written out (``sta::instance_power``). A script of the run traced each level's
clock network from ``clk`` and ``axi_clk`` through buffers and ICGs, and put every cell in one group:
tree buffers ahead of any gate, flops on an ungated leaf, gates, flops and buffers behind a gate, and
logic. Figures are idle power at TT in mW.

.. list-table:: ``u_pipe0``, idle 4.108 mW, full load 22.029 mW
   :header-rows: 1

   * - Group
     - Cells
     - Idle
   * - Register tree ahead of the gates (``clkbuf_*_clk_regs``)
     - 97
     - 1.002
   * - Delay buffers ahead of the root gates (``delaybuf_*``)
     - 54
     - 0.447
   * - Tree from the root to the gates
     - 13
     - 0.118
   * - Spare flops, all on ungated leaves
     - 249
     - 0.314
   * - Functional flops on ungated leaves
     - 189
     - 0.249
   * - Flops behind gates (the I0 slots 0.376, the I0 depth and queue decode 0.092, the two running
       counters 0.092)
     - 8,755
     - 0.600
   * - Tree behind gates (0.250 of it under the two I0 slot gates)
     - 883
     - 0.418
   * - Clock gates
     - 167
     - 0.025
   * - Logic (hold buffers 0.332, placement buffers 0.202, input buffers 0.075, the threshold read)
     - 38,470
     - 0.935

The register tree exists for 438 sinks, and 249 of them are spare flops. The spare stage puts every
spare flop on an ungated leaf when one exists, so the tree is spread over the whole pipe. Of the 189
functional flops on ungated leaves, 74 are valid bits and other one-bit control, which the
architecture keeps ungated. The rest were the floor port register (28), the sweep pointers and bank
flags (34), the sweep timer (24), the FIFO pointers (12), the timestamp (10) and the clear address
(7).

.. list-table:: The top's own cells, idle 4.104 mW, full load 7.978 mW
   :header-rows: 1

   * - Group
     - Cells
     - Idle
   * - Tree ahead of the gates (``clkbuf`` 1.337, ``wire`` 0.180, strip and drop buffers 0.268,
       delay buffers 0.244, the rest 0.171)
     - 225
     - 2.201
   * - Candidate input registers ``u_merge.input_data``, ungated
     - 720
     - 0.902
   * - Pipe read data ``u_regfile.cfg_rdata_q``, ungated
     - 128
     - 0.160
   * - Other functional flops on ungated leaves
     - 374
     - 0.415
   * - Spare flops
     - 70
     - 0.089
   * - Logic
     - 20,041
     - 0.319
   * - Flops, tree and gates behind gates
     - 4,492
     - 0.018

In the top, 1,292 flops (70 of them spares) hung on the ungated trees of clk and axi_clk. The
candidate input registers capture all four buses in every cycle, although a pipe can send only in its
grant slot, and the pipe read data is captured in every cycle although it is read only while an
access is pending. Many of the other ungated flops have a load enable and a synchronous reset. Yosys's
``clockgate`` gates only an enable that overrides the reset (``$_SDFFCE_``), not a reset that
overrides the enable (``$_SDFFE_``), as a small test module showed with the passes of
``flow/synth.tcl``, so none of them got a gate.

Fix
---

Commit ``5d57f96`` changes the RTL as follows. Every new root gate takes its enable from registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Clocked now
   * - top
     - ``u_merge.input_data[p]``, 720 flops
     - by ``g_input[p].u_input_gate`` when ``grant[(p + 2) % 4]`` is high, the only cycle in which a
       candidate of pipe p can arrive (one edge in four)
   * - top
     - ``floor_count``, ``list_count``
     - by ``u_floor_gate`` in the cycle after a reset, clear or update
   * - top
     - ``u_regfile.cfg_rdata_q[p]``
     - while an access to pipe p is pending (load enable, gated by synthesis)
   * - top
     - snapshot: ``epoch_start``, ``row_sequence``, ``row_slot``, ``row_base``, ``shadow_valid``,
       ``rank``, ``rank_select``, ``rank_valid``, ``port_addr``, ``read_row``, ``epoch_sequence``,
       ``epoch_slot``
     - by the shadow gate (reset or snapshot), or by load enables with the reset folded in
   * - top
     - ``u_reset_ctrl.open_count_q``, ``access_open_q``
     - load enable with the reset folded in, so only until access opens
   * - pipe
     - ``floor_count_in``
     - under the vote gate's enable, since only the compare on V4's result reads it
   * - pipe
     - ``u_vote.sweep_pointer``, ``sweep_bank_done``, ``sweep_next_bank``
     - by ``u_vote.u_sweep_gate`` from a sweep's start to its end

At synthesis (``make synth-pipe synth-top``, same ``flow/synth.tcl``) the top's ungated clk flops fall
from 1,127 to 132 and the pipe's from 189 to 127. The pipe has 43,276 cells (43,263) and 169 clock
gates (167); the top has 18,148 cells of its own (18,257) and 23 gates (8).

Estimates
---------

Two estimates were made, and neither is a measurement on a routed layout of this RTL.

On synthesized netlists, ``checks/power_ratio.py`` was run on both levels' ``1_synth.v`` (no clock
tree, no scan chains, no wire parasitics, ideal clocks) over one 65,536-cycle sweep period at TT. The
workload and idle runs pass on both netlist pairs.

.. list-table::
   :header-rows: 1

   * - Synthesized netlists
     - Pipe
     - Top's own cells
     - Block
   * - ``b4ea994``
     - 10.91% (1.206 / 11.048 mW)
     - 54.41% (1.514 / 2.782 mW)
     - 13.73% (6.339 / 46.185 mW)
   * - ``5d57f96``
     - 10.37% (1.145 / 11.042 mW)
     - 29.80% (0.583 / 1.955 mW)
     - 11.39% (5.165 / 45.335 mW)

The last lines of the two runs::

    power: top's own cells: idle 1.5135 mW against full load 2.7820 mW, 54.41%
    power: block: idle 6.3394 mW against full load 46.1848 mW, 13.73% at TT
    power: top's own cells: idle 0.5825 mW against full load 1.9546 mW, 29.80%
    power: block: idle 5.1649 mW against full load 45.3352 mW, 11.39% at TT

These netlists pass 15% only because they have no clock tree. On r28 the routed pipe idles at 4.108
mW against 1.206 mW synthesized, and most of the difference is the tree ahead of the gates.

On r28's routed netlists, SPEF and dumps, the per-instance power was taken down for the flops that
are now gated, by their clock activity in each run (a quarter for the candidate input registers,
none for the rest in idle), and for each leaf buffer by the share of its sinks that are gated. The
tree above the leaves is left as it was, so this projection is on the high side for idle.

.. list-table::
   :header-rows: 1

   * - r28, TT, projected
     - Pipe
     - Top's own cells
     - Block
   * - Before (``checks/power_ratio.py``)
     - 18.65% (4.108 / 22.029 mW)
     - 51.43% (4.103 / 7.978 mW)
     - 21.64% (20.54 / 94.94 mW)
   * - ``5d57f96``
     - 18.03% (3.971 / 22.029 mW)
     - 36.5% (2.431 / 6.667 mW)
     - 19.6% (18.32 / 93.63 mW)

The top's input registers account for 1.07 mW of the 1.67 mW saved in the top in idle. The projection
does not reach 15% because the pipes hold 15.9 of the 18.3 mW. With the RTL of this run, the same
projection for spare flops that no clock reaches in idle (on gated leaves) saves a further 0.87 mW
per pipe (0.31 mW of flops, 0.56 mW of leaf buffers) and puts the block at about 15.6% to 16.3%,
depending on whether the spares also stop under load. The rest lies in the delay buffers ahead of the
root gates (0.45 mW per pipe) and in what idle must clock: the I0 slots and their subtrees, the
threshold read, the running counters and the hold buffers on the descriptor inputs.

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Bench, top
     - ``signoff run signoff/ccs_top.toml --only design,bench -j 2``
     - PASS, 14 of 14
   * - Bench, pipe
     - ``signoff run signoff/ccs_pipe.toml --only design,bench -j 2``
     - PASS, 13 of 13
   * - Coverage and mutants, pipe
     - ``signoff run signoff/ccs_pipe.toml --only mutants,coverage -v -j 1``
     - lines 493 of 493, branches 182 of 182, mutants 29 of 30 (one proved equivalent), control 20
       of 20; the survivor is the candidate buffer's reset term in its gate enable, as before
   * - Coverage and mutants, top
     - ``signoff run signoff/ccs_top.toml --only mutants,coverage -v -j 1``
     - lines 837 of 837, branches 337 of 337, mutants 26 of 30 (one set aside), control 19 of 20;
       the same draw and the same five survivors as r28's sign-off run
   * - Four-state reset simulation
     - ``python3 tests/fourstate/run.py``
     - ``FOURSTATE PASS``
   * - CI pieces
     - ``make ci-model ci-docs ci-early-top ci-flow ci-early-pipe ci-floorplan THREADS=2
       SIGNOFF_CORES=2``
     - model tests PASS, documents PASS, early run on the synthesized top (lock, exceptions,
       constrained, sdc) and on the pipe's global placement (the same and placement) pass, floorplan
       check PASS with 169 clock gates on ``scan_en``
   * - Revision B's function
     - ``make rev-b-function REV_B_CORES=1``
     - vote pipeline bench PASS, revision B's bench PASS at the top (16 of 16) and the pipe (15
       of 15), revision A's runs on revision B as expected (``test=vote`` fails, nine pass)

Three faults were put by hand into copies of the repository to see whether the bench notices them,
each run there with ``signoff run signoff/ccs_top.toml --only bench -j 1``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
   * - input gate of bus p opened by ``grant[(p + 1) % 4]``
     - fails (``test=epoch``, ``test=saturation``)
   * - ``floor_hold`` without ``update_valid``
     - fails (``test=list``, ``test=saturation``)
   * - pipe floor loaded under ``sample_valid | peek_request`` only, without ``gate_hold``
     - passes, 14 of 14

The third fault leaves ``floor_count_in`` stale when the floor changes after the pipe's FIFO has
emptied and before its last sample's compare. No bench run makes the floor change in that window, so
the bench cannot tell this enable from the right one. The RTL uses the vote gate's whole enable, which
covers every cycle before a result, but the bench needs a case for it.

Open
----

Not run: the flow from placement on, gate-level simulation (``gatesim``), equivalence, and the power
script on a placed or routed layout of this RTL, so the figures above are estimates. On the gates, only
the power script's workload and idle runs were simulated, on the synthesized netlists, and both
passed. The new enables
add setup paths to clock gate enable pins: ``grant`` to the four input gates in the band, and in the
snapshot the epoch compare to the gate of ``epoch_start``. With ideal clocks at SS on the synthesized
top, the worst enable slack is 514.8 ps (``epoch_start``'s gate, from ``epoch_start[9]``), against
598.9 ps before, and the pipe's is unchanged at 369.3 ps. After the clock tree a gate sees its clock
earlier by its subtree's insertion, which was not estimated.

Revision B's scripts find their cells in revision A's netlist by name and by structure, and a new
synthesis moves both. In the pipe, ``flow/eco_b_pipe.tcl`` names ``_44284_`` (an AND3) and
``_69829_`` (an AOI21), which in this run's netlist are an AND5 and an OAI21 elsewhere, and
``vote_replace`` is now driven by an AND2 instead of a buffer. In the top, the AO21 that holds
``EPOCH_DONE`` now takes an AND3 instead of the AND2 that ``flow/eco_b_top.tcl`` expects, and the
write strobe comes through an inverter. No RTL near the vote replace logic or the status register was
changed, but both scripts must be pointed at the new revision A netlist before they can run. The
``STATUS`` bits, ``response_rdata`` and the regfile's other top registers were left in their form
because revision B's edit uses their next-state logic. ``eco/rtl.patch`` and ``eco/tb.patch`` apply
(the vote hunk 20 lines later).

Not merged
----------

The RTL of ``5d57f96`` stays on the branch ``idle-gating`` and main keeps the RTL frozen at
``b4ea994``, for three reasons. Its projected ratio (about 19.6%) still misses 15%, so the flow side
named above (spare flops that no clock reaches in idle, no delay buffers ahead of the root gates) must
come with it. Revision B's scripts must first be pointed at the new netlist. And the layouts of r29
(pipe) and r30 (top) that this stop judges are of ``b4ea994``, whose sign-off runs would fail
equivalence against a new RTL. The bench case for the floor window, written from the specification by
someone other than the RTL's author, is also still to come.

The branch ``idle-gating`` was kept only in the checkout of the machine that made it, and went with
that machine (found missing at the start of r34); its RTL changes would have to be made again.
