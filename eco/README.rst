Revision B
==========

Revision B is a metal-only stepping of revision A. It replaces a stale vote
resident at once and adds a sticky history-overrun flag to ``STATUS``. The
function is given in Vyatka-CCS specification (Revision B) and Vyatka-CCS
interface (Revision B).

Revision A's ``rtl/`` and ``tb/`` stay as they are, because A's layout is
built from them. Revision B's RTL and testbench are kept here as patches that
``make`` applies to a copy, and the metal-only edit of A's routed database is
a separate script that must be equivalent to the patched RTL.


Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/rtl.patch``
     - ``ccs_vote.sv`` (``vote_stale`` ORed into ``vote_replace``),
       ``ccs_regfile.sv`` (``HIST_OVERRUN`` flop, set, clear and read) and
       ``ccs_top.sv`` (``snapshot_taken`` to the register file)
   * - ``eco/tb.patch``
     - the bench's revision B rule and overrun model, the runs
       ``rev_b_vote`` and ``rev_b_overrun`` (``tb/ccs_tb_rev_b.svh``), a check
       of the overrun flag after epochs of length 1, and the cycle-exact vote
       bench ``tb/ccs_vote_tb.sv``
   * - ``eco/eco.mk``
     - the targets below, included by the Makefile
   * - ``eco/rev_b_design.py``
     - writes the copy's design descriptions from ``design.json`` and
       ``designs/ccs_pipe.json``
   * - ``eco/expect_runs.py``
     - compares a bench report with the runs that must fail
   * - ``signoff/ccs_top_b_function.toml``, ``signoff/ccs_pipe_b_function.toml``
     - design and bench of the copy, with the locked limits included
   * - ``flow/eco_b_pipe.tcl``, ``flow/eco_b_top.tcl``
     - the metal-only edits of revision A's databases
   * - ``signoff/ccs_pipe_b.toml``, ``signoff/ccs_top_b.toml``
     - sign-off of the edited layouts, with a ``[frozen]`` table on revision
       A's routed level
   * - ``tests/cases/eco_b_top_equiv.tcl``, ``tests/cases/eco_b_top_swap.tcl``
     - the Yosys proof of the top's edit against revision B's synthesis, and
       the edit with two connections swapped, which that proof must reject


Building and running
--------------------

The targets write into ``$(BUILD)/rev_b``. Set ``BUILD`` to a folder of your
own while a physical run uses ``build/``, for example
``make BUILD=/tmp/ccs rev-b-function``. The patched copy, the synthesis, the
ECOs, their finish and the pipe's views are files with content stamps, so
each is made again only when its inputs change. ``make signoff`` builds and
judges revision B after revision A, and ``make handoff`` writes both
revisions' views (Vyatka-CCS hand-off views).

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``rev-b-rtl``
     - copies ``rtl/`` and ``tb/`` (and ``tb/`` again as ``tb_a``), applies
       both patches with ``patch -p1 --fuzz=0``, stops at the first hunk that
       does not apply, and writes ``design.json``, ``ccs_pipe.json`` and
       ``design_a_tests.json`` into the copy
   * - ``rev-b-bench``
     - ``signoff run signoff/ccs_top_b_function.toml --only design,bench``
       on the copy, 12 runs
   * - ``rev-b-bench-pipe``
     - the same with the pipe as ``dut.u_pipe0``
   * - ``rev-b-a-tests``
     - revision A's bench on revision B's RTL. ``test=vote`` must fail and
       the other nine runs must pass
   * - ``rev-b-vote-unit``
     - builds ``tb/ccs_vote_tb.sv`` with ``ccs_vote`` alone in Verilator and
       runs it
   * - ``rev-b-function``
     - all of the above
   * - ``rev-b-synth-pipe``, ``rev-b-synth-top``
     - synthesizes revision B's pipe or top with ``flow/synth.tcl`` into
       ``synth_ccs_pipe/`` or ``synth_ccs_top/``
   * - ``eco-b-pipe`` (also ``final-b-pipe``)
     - runs the pipe's ECO on revision A's ``6_final.odb`` into
       ``ccs_pipe/8_eco_b.odb`` and finishes it with ``flow/finish.tcl`` and
       ``KEEP_FILL=1`` (database, DEF, netlist, SPEF, GDS)
   * - ``views-b-pipe``
     - writes revision B's pipe LEF and one Liberty model a corner into
       ``ccs_pipe/views/``, as ``views-pipe`` does for revision A
   * - ``eco-b-top`` (also ``final-b-top``)
     - checks that revision B's pipe LEF equals revision A's, runs the top's
       ECO on revision A's ``6_final.odb`` with revision B's pipe views, and
       finishes it with revision B's pipe GDS
   * - ``rev-b-equiv-top``
     - runs the top's ECO with ``ECO_B_LOGIC_ONLY=1`` on
       ``ECO_B_TOP_START`` (default ``$(TOP)/7_cts.odb``), proves the netlist
       equal to ``rev-b-synth-top``'s, and checks that the swapped edit fails

The function configurations find the copy through the variable ``rev_b``
(``-D rev_b=FOLDER``) and the description through ``design_file``. They run
only ``design`` and ``bench``. The layout configurations
``signoff/ccs_pipe_b.toml`` and ``signoff/ccs_top_b.toml`` use the same
limits as revision A, with a ``[frozen]`` table on A's routed level and goals
of no cell added, removed, resized or moved.


Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``+test=rev_b_vote``
     - Four residents aged to 15 and one to exactly 14 on pipe 2, then with
       the sweep stopped: a miss at age 15 replaces and offers the newcomer,
       a miss at age 14 subtracts, two misses in a row (the second subtracts),
       a replacement then a hit by the newcomer, a hit then a miss on an aged
       resident, the candidates checked in the list and the history. Then
       misses every other cycle while a pass takes the age-14 resident to 15,
       checked for one stale replacement with consistent counts.
   * - ``+test=rev_b_overrun``
     - Set, clear by bit 1 alone, writes that leave the flag, no set without
       a pending ``EPOCH_DONE``, 32 trials of a write of 3 stepped by one
       ``clk`` cycle across the snapshot (exactly one must leave both flags
       set), a snapshot held by the writer, ``axi_rst_n`` and ``rst_n`` in
       traffic with an access right after each, and the flag after the reset.
   * - ``tb/ccs_vote_tb.sv``
     - A resident aged to 14, and a miss whose table read comes 2 cycles
       before to 5 cycles after the sweep's read of the entry in the pass that
       takes it to 15. Also two misses in a row, a replacement then a hit,
       a hit then a miss at age 15, and a miss at age 15 from the bank.
   * - revision A runs in revision B's bench
     - unchanged, except that the scoreboard uses the revision B rule and
       ``STATUS`` compares include ``HIST_OVERRUN``

The top-level run cannot show at which cycle the sweep reaches an entry, so
it checks the forwarded-age case only for a consistent result. The vote bench
drives ``ccs_vote`` at known cycles, and its boundary (distance 0 subtracts,
distance 1 replaces) pins the sweep's cycle, so it is the test of the
forwarding distances 1 to 3. It runs under ``make`` and not under signoff,
so it does not count for coverage or mutants.


Results
-------

The first four rows come from one ``make rev-b-function`` at commit
``6f7eaf8`` (3 min 35 s with 3 cores), whose patches are those of commits
``60904b2`` (RTL) and ``74bba90`` (bench), with ``rtl/`` and ``tb/`` as of
``b4ea994``. Revision A's own bench was run on the same ``rtl/`` and ``tb/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - revision B bench on revision B (``rev-b-bench``)
     - PASS, 12 of 12 runs, design check PASS, 13.2 s of simulation for all
       runs together (revision A's 10 runs took 11.1 s in their own run)
   * - revision B bench with the pipe as its instance (``rev-b-bench-pipe``)
     - PASS, 12 of 12 runs, design check PASS, 11.5 s of simulation
   * - cycle-exact vote bench on revision B (``rev-b-vote-unit``)
     - PASS, 12 trials, 0 mismatches
   * - revision A bench on revision B (``rev-b-a-tests``)
     - ``test=vote`` fails as expected, 9 runs pass
   * - revision A bench on revision A (``signoff/ccs_top.toml`` and
       ``signoff/ccs_pipe.toml``, ``--only bench``)
     - PASS, 10 of 10 runs at each level
   * - revision B bench on revision A's RTL
     - ``vote``, ``epoch``, ``rev_b_vote`` and ``rev_b_overrun`` fail
   * - vote bench on revision A's ``ccs_vote.sv``
     - fails at distances 1 to 5 and in every replacement case
   * - vote bench with ``vote_stale`` taken from the bank's read data
     - fails at distances 1 to 3 only
   * - revision B bench with the clear winning over the set
     - ``rev_b_overrun`` fails in the set-and-clear trials
   * - revision B bench without the done-pulse term
     - ``rev_b_overrun`` fails at the snapshot held by the writer
   * - model self-tests with the stale rule or the pending term removed
     - five and one revision B tests fail

The probes in the last six rows were edited copies, run once and not kept.

In revision A's bench on revision B, ``test=vote`` fails at its stale-miss
check. That check expects revision A's subtraction (a miss on an entry of age
15 leaves count 4,990), and revision B replaces the entry (count 10), which
also adds one to ``REPLACEMENTS`` and to ``CANDIDATES``. No other revision A
run reaches a resident of age 15 with a miss, and none reads ``STATUS`` after
two epochs without a clear, so they pass.


Failing cases found in the design
---------------------------------

.. list-table::
   :header-rows: 1

   * - Failing case
     - Fix
     - Test
   * - A stale term from the bank's read data misses an age set by the sweep
       1 to 3 cycles earlier, and the miss subtracts.
     - The stale term is formed from the forwarded entry, as revision A
       already does.
     - vote bench, distances 1 to 3 (fails with the bank's age)
   * - A miss 0 to 2 cycles before the sweep's read races it, and the sweep
       could age the old entry over the miss's result.
     - The sweep takes the update's result by forwarding, as in revision A,
       and in the miss's own cycle it takes another bank.
     - vote bench, distances -2 to 0
   * - The second of two misses in a row could see the stale age again and
       replace a second time.
     - The forwarded result of the replacement has age 0.
     - vote bench and ``rev_b_vote``, two misses in a row
   * - A hit one cycle before a miss on an aged resident.
     - The hit's forwarded age 0 makes the miss subtract.
     - vote bench and ``rev_b_vote``, hit then miss
   * - A snapshot held back by the writer is taken in the cycle of the last
       epoch's done pulse, one cycle before ``EPOCH_DONE`` is 1, so the
       overrun went unflagged with ``EPOCH_DONE`` alone.
     - The pulse is ORed into the pending term.
     - ``rev_b_overrun``, epoch end during the write (fails without the term)
   * - A clear of ``HIST_OVERRUN`` in the set's cycle would lose the overrun.
     - The set wins.
     - ``rev_b_overrun``, set and clear trials (fails with the clear winning)
   * - A flop behind any clock gate of the band misses either the snapshot
       or the write.
     - The flag takes ``clk`` with no gate.
     - none in simulation, see Open points
   * - One OR2 on the named net ``vote_replace`` does not give revision B in
       the netlist (see Gate-level change).
     - The OR goes on the ``count_within`` node.
     - gate-level simulation of the vote bench, see below
   * - Revision A's bench expects ``STATUS`` = 1 after a snapshot.
     - Revision B's bench models ``HIST_OVERRUN`` in every ``STATUS``
       compare.
     - every run of revision B's bench


Gate-level change
-----------------

Pipe. The RTL edit is one OR. Because ``count_within`` is used only inside
``vote_replace``, revision B equals revision A with ``count_within`` replaced
by ``count_within | vote_stale``. The netlist edit is one OR2 (or two NOR2)
on the node that forms ``count_within``, with every load of that node moved
to it. The named net ``vote_replace`` is the wrong place, because synthesis
builds other gates on ``count_within`` besides it. In the pipe synthesized
from the RTL of ``ae5ad3a``, ``vote_replace`` is an AND2 of the miss term and
``count_within``, the decrement is a NOR2 of the hit term and
``count_within``, and the ``REPLACEMENTS`` counter's AND3 also takes
``count_within``. The edit moves these three loads to
NAND2(~``count_within``, age term), with a second spare NAND2 as the
inverter. The age term is the complement of resident & age 15, which
``vote_stale``'s NOR2 already takes. ``flow/eco_b_pipe.tcl`` finds the gates
by structure from the two kept nets, since their names and shapes change with
the RTL (the netlist of ``b4ea994`` formed ``~count_within`` as the AND of an
OR2 and an OR4 in an AOI21 and an AND3).

This was checked on ``ccs_vote`` synthesized alone with ``flow/synth.tcl`` and
simulated with the vote bench, using cell models written by Yosys from the
kit's Liberty. The netlist of revision B's RTL passes, revision A's fails as
its RTL does, A's netlist with one OR2 on ``vote_replace`` fails (old tag,
count 15,356, no candidate), and A's netlist with one OR2 on the
``count_within`` node passes. Instance names in the whole pipe differ from
the module's, and this simulation is no proof. The ECO's equivalence and RTL
checks against revision B's RTL decide.

Top. The edit uses 13 spare gates and one spare flop of revision A's top.
Ten gates and the flop come from the cluster beside the status register; the
start term's NAND2 is the spare nearest the driver of ``start``, the last AO22
comes from the grid cluster nearest ``response_rdata[1]_reg``, and a grid
BUFx2 nearest ``request_wdata[1]_reg`` delays write data bit 1 on its way to
the clear. Without that buffer the flag's D missed hold by 2.0 ps at FF in
r36's revision B (from ``request_wdata[1]_reg`` in ``axi_clk`` through three
gates); the buffer changes no function, and the edit with it was proved
equal to revision B's synthesis on r36's top with its tree (11,694 points).
The spare ``SDFHx1`` gives only QN, so the flop holds the flag's complement
and QN is ``HIST_OVERRUN`` itself. An AO22 whose B pins stay on the tie net
is an AND2.

.. list-table::
   :header-rows: 1

   * - Output net
     - Gate
     - Function
   * - ``eco_b_pending_n``
     - AO22
     - ``~epoch_done_q & ~epoch_done``
   * - ``eco_b_set_n``
     - OR2
     - ``~snapshot_taken | eco_b_pending_n``
   * - ``eco_b_strobe_n``
     - NAND2
     - ``~(write strobe & STATUS word)``
   * - ``eco_b_wdata1_delayed``
     - BUFx2
     - ``~request_wdata[1]``, delayed for hold
   * - ``eco_b_clear_n``
     - OR2
     - ``eco_b_strobe_n | eco_b_wdata1_delayed``
   * - ``eco_b_hold_n``
     - NAND2
     - ``~(flag & eco_b_clear_n)``
   * - ``eco_b_overrun_next_n``
     - AO22
     - ``eco_b_set_n & eco_b_hold_n | ~core_rst_n``, to the spare flop's D
   * - ``eco_b_start_space_n``
     - NAND2
     - ``~(start & top space)``
   * - ``eco_b_read_reset_n``
     - OR2
     - ``eco_b_start_space_n | ~core_rst_n``
   * - ``eco_b_read_flag``
     - AO22
     - ``~request_write & flag``
   * - ``eco_b_read_word_n``
     - NAND2
     - ``~(STATUS word & eco_b_read_flag)``
   * - ``eco_b_read_n``
     - OR2
     - ``eco_b_read_reset_n | eco_b_read_word_n``
   * - ``eco_b_hold_gated``
     - AO22
     - ``hold term & eco_b_read_n``, to the read bit's AOI21 input that holds the bit

The ``STATUS`` write strobe is not a net of the netlist. ``flow/eco_b_top.tcl``
finds its two terms at revision A's ``EPOCH_DONE`` clear instead: the
register's next state is an AOI21 of ``epoch_done_reg``'s QN and the reset,
its hold-or-clear AO21 takes the top-space write term (``start &
request_write & top space``) and an AND2 of write data bit 0 with the
``STATUS`` word decode. The write term's AND3 is then split into
``request_write``, ``start`` and the top-space decode, each recognized by
the registers in its fan-in, and the word decode must read exactly
``request_addr[11:2]``. The script stops with an error when any of these
shapes differs.

On a read, ``response_rdata[1]``'s next state is revision A's AOI21 with
``link_clear`` on B, which gives ``~link_clear & ~(A1 & A2)``. ANDing the
inverted read term into either A input ORs ``read & ~link_clear`` into the
bit, and revision A sets the bit to 0 in exactly those cycles. The term goes
to the input that holds the bit, which arrives early, and the input with the
late read data is left alone. Synthesis puts the hold on either input (an
OAI21 on A1 up to r44, an AO21 of the bit's QN on A2 for ``ae5ad3a``), so
the script takes the A input whose gate reads ``response_rdata[1]_reg``. The read term carries ``core_rst_n``, because while the core is in
reset the bit takes its reset branch and not the read data.

The spare flop must hang on the ``clk`` port through buffers only. The script
follows each candidate's clock back and skips any that meets a clock gate,
an inverter or another port. In r23's top all four flops beside the status
register are on the leaf ``clknet_leaf_12_clk_regs``.

Proof. ``make rev-b-equiv-top`` cuts every register and macro of both
netlists into inputs (state) and outputs (next state and clock pin), takes a
clock gate as ``CLK & (ENA | SE)``, holds ``scan_en`` at 0, and proves each
output of the edited netlist equal to revision B's synthesis with
``equiv_simple``. The spare flop is compared with
``u_regfile.history_overrun_reg`` through an inverting model. The other
spare flops are free inputs on both sides, and ``scan_out`` is not
compared. In the run record r27, on a copy of r23's placed top with its
tree, the edit was proved on 11,694 points, the edit with ``eco_b_clear_n``'s
write data bit and ``eco_b_read_flag``'s write flag swapped failed on the
flag and ``response_rdata[1]``, and the edit left that bit's placed setup
slack at revision A's (-25.9 ps at SS, an estimate without the pipes'
timing).


Open points
-----------

* The spare flops beside the status register are hung on the ``clk`` port's
  net at placement, and the tree builder then chooses their leaves. The top's
  ECO therefore follows the chosen flop's clock back to the ``clk`` port and
  stops if no flop qualifies.
* ``signoff/pending`` has no rows under ``ccs_pipe_b`` or ``ccs_top_b``, so
  every revision A miss that revision B inherits fails their runs, and
  ``make signoff`` stops at ``ccs_pipe_b`` until the rows are listed (run
  record r31).
* Two NOR2 in series on the V4 loop cost more than the one gate for which
  revision A keeps 80 ps of slack at SS.
* ``rev-b-bench`` runs ``design`` and ``bench`` only. Coverage, mutants and
  gate simulation of revision B were not run.
* The bench now has 12 runs, the most that signoff allows, so a further
  revision B run must join one of these.
* ``ci.mk`` does not run the revision B targets.
