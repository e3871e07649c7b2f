r27: revision B's overrun flag as a metal-only edit of the top, tried on the placed top of r23
==============================================================================================

Revision B adds the sticky ``HIST_OVERRUN`` flag to ``STATUS`` bit 1 of the top. The top's part of the
metal-only ECO, ``flow/eco_b_top.tcl``, builds it from spare cells of revision A's top. No routed top
exists yet, so this run took a copy of r23's placed top with its clock tree (``7_cts.odb``), made the
logical edit on it without routing (``ECO_B_LOGIC_ONLY=1``) and proved the written netlist equal to
revision B's synthesis. Every output went to a build folder of its own.

What was run
------------

``make BUILD=FOLDER rev-b-synth-top`` synthesized revision B's top with ``flow/synth.tcl``. Revision
A's top synthesized the same way is byte-identical to r23's ``1_synth.v``, so r23's register names
are those of the current RTL. Revision B's synthesis has the same 5,194 registers plus
``u_regfile.history_overrun_reg``. Only the four unnamed clock gates of the enable gating are numbered
differently, which is why the proof takes clock gates as logic and not by name.

``make BUILD=FOLDER ECO_B_TOP_START=FOLDER/trial/7_cts.odb rev-b-equiv-top`` then ran the ECO on the
copy, the proof, and the same edit with two connections swapped (5 min 40 s, Yosys single-threaded,
OpenROAD at 4 threads). The ECO's lines::

    eco_b: write strobe _12045_, STATUS word _11965_, start _05824_, top space _11274_, link ready _11360_, reset net5211
    eco_b: read bit's next state _24268_, hold term _11984_
    eco_b: flag flop spare_status_0_flop, QN net spare_status_0_qn, 31.4 um from epoch_done_status_reg
    eco_b: spare_status_1_ao22x1 drives eco_b_pending_n
    ...
    eco_b: spare_grid45_ao22x1 drives eco_b_hold_gated
    eco_b: 12 spare gates and 1 spare flop used, 26 nets touched

The proof's lines, for the edit and for the swapped edit (``eco_b_clear_n``'s write data bit 1 and
``eco_b_read_flag``'s write flag exchanged)::

    equiv: spare_status_0_flop compared with u_regfile.history_overrun_reg, inverted
    equiv: 126 spare register states left free
    equiv: 11694 points proven, 0 unproven
    equiv: PASS

    swap: spare_status_12_or2x2/B on _00097_, spare_status_13_ao22x1/A1 on _00597_
    equiv: 11692 points proven, 2 unproven
    equiv: Unproven $equiv ...: \response_rdata[1]_reg.state.d_gold \response_rdata[1]_reg.state.d_gate
    equiv: Unproven $equiv ...: \u_regfile.history_overrun_reg.state.d_gold \u_regfile.history_overrun_reg.state.d_gate
    ERROR: Found 2 unproven $equiv cells in 'equiv_status -assert'.

The script's own checks were seen to stop it once: run again on its own output, it ended with
``eco_b: _24268_/A1 is not an OAI21`` and wrote no database. As a control of the proof itself, ``tests/cases/eco_b_top_equiv.tcl`` was run once by hand on the
unedited copy against revision A's synthesis (``RTL_DIR=rtl``, no ``FLAG_FLOP``): 11,692 points
proven, 0 unproven, 127 spare register states free.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - edited netlist against revision B's synthesis
     - PASS, 11,694 points (register next states and clock pins, macro and pipe inputs, outputs),
       163 s
   * - swapped edit against revision B's synthesis
     - fails as it must, on the flag's next state and ``response_rdata[1]``
   * - unedited netlist against revision A's synthesis (control)
     - PASS, 11,692 points
   * - spare cells
     - 3 AO22, 4 OR2, 4 NAND2 and ``spare_status_0_flop`` of the status cluster, and the AO22 of
       grid cluster 45 beside ``response_rdata[1]_reg``. One AO22, the four NOR2 and three flops of the
       status cluster stay free.
   * - flag flop's clock
     - ``clknet_leaf_12_clk_regs``, buffers only back to the ``clk`` port

The first version ORed the read term into ``response_rdata[1]``'s D pin with an AO22 of the status
cluster, 16 um from the register. The timing probe below read -95.6 ps there, the worst endpoint of the
probe, because that bit's read data already arrives at 1.41 ns at SS. A spare OR2 beside the register
read -58.2 ps. The kept version ANDs the inverted read term into the early input of the bit's AOI21
(A1, the hold term), which ORs the same term into the next state, and leaves the late input alone.

.. list-table::
   :header-rows: 1

   * - Endpoint, probe on the placed copy
     - Revision A
     - OR at D (AO22)
     - OR2 beside the register
     - Kept edit (A1 gated)
   * - ``response_rdata[1]_reg`` setup at SS (ps)
     - -25.9
     - -95.6
     - -58.2
     - -25.9
   * - ``response_rdata[1]_reg`` hold at FF (ps)
     - +55.1
     - +32.7
     - +48.1
     - +58.7
   * - flag flop setup at SS, hold at FF (ps)
     - -
     - +245.0, +37.3
     - +245.0, +37.3
     - +245.0, +37.3
   * - probe's WNS and TNS at SS (ps)
     - -82.4, -1,600.1
     - -95.6, -1,670.7
     - -82.4, -1,633.4
     - -82.4, -1,600.1

The probe is an estimate: OpenSTA in OpenROAD on the placed copy with placement parasitics and the
platform's wire RC, the standard cells' and the history macros' SS and FF Liberty, and
``constraints/ccs_top_func.sdc``. The pipes had no timing views in it, so paths to and from them are
not timed, and its WNS is not comparable with the flow's. The probe script was not kept.

What was not run
----------------

* The reroute part of ``flow/eco_b_top.tcl`` (incremental global route, wire removal, detailed route),
  ``make eco-b-top`` and the finish to GDS did not run, because there is no routed top.
* ``signoff run signoff/ccs_top_b.toml --only equiv`` on the edited copy stopped at once: it needs the
  pipe's Liberty views, which were not in this run's folder. No other check of ``ccs_top_b`` ran, so
  ``frozen``, ``goals`` and ``nets_rerouted`` are untried.
* No simulation of the edited netlist, and no proof of revision B's synthesis against its RTL.

Weaknesses found
----------------

* The edit relies on revision A's shapes (the ``EPOCH_DONE`` AOI21, AO21 and AND2, the write term's
  AND3, the read bit's AOI21 with ``link_clear`` on B). The script stops if they differ, so a new
  synthesis of revision A will need the script revisited before its ECO.
* ``eco_b_read_n`` runs 23.2 um from the status cluster to the AO22 beside the read bit, and the
  decode and reset nets that the cluster reads gain pins 20 to 40 um from their drivers. Their routed
  delay is unknown.
* The proof's register and clock-gate models are the project's own, and a clock gate is taken as
  ``CLK & (ENA | SE)``, which holds only for enables launched on the gate's own clock. The
  combinational cells use the kit's Liberty functions.
* The proof holds ``scan_en`` at 0 and does not compare ``scan_out``. The spare flop stays in its scan
  chain, and no scan check ran on the edit.
* ``signoff/pending`` has no rows for ``ccs_top_b``, so revision A's own misses will fail its run.

On the routed top of r28
------------------------

Once the top of r28 was routed and finished, the script ran on its ``6_final.odb`` as it is, with
the reroute (8 threads, ``flow/eco_b_top.tcl`` of ``c470a96``). It found the same cells by structure,
although the ECO rounds of r28 had renamed one of the nets that it reads (``top space net10605``), and
routed the 26 touched nets again::

    eco_b: 12 spare gates and 1 spare flop used, 26 nets touched
    eco_b: 26 nets routed again
    eco_b: detailed route left 0 violations

The detailed route took 3 passes and 10 minutes (1 violation after the second). ``make
rev-b-equiv-top`` with ``ECO_B_TOP_START`` set to the same ``6_final.odb`` then proved the edited
netlist equal to revision B's synthesis (11,694 points proven, 0 unproven), and the swapped edit
failed on the same 2 points. Not run on it: the finish to GDS (it needs revision B's pipe, and the
pipe that r28 holds has none), ``signoff run signoff/ccs_top_b.toml`` with its ``[frozen]`` table,
and any timing of the edited top.
