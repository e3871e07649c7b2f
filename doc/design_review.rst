Design review
=============

The plan was reviewed before design work, against the requirements and the
plan alone, by working concrete cases through it. Each row below gives the
failing case that was shown, its severity, the change made or the reason for
none, and the test or run that covers it. Rows DR1 to DR19 come from the
review of the architecture. Rows R2-1 to R2-4 come from a second review of the
plan and change it where they say so. Rows RB1 to RB4 come from a review of
revision B, which changes the architecture. The review was made apart from
the change and worked its cases through the plan, the patches and revision
A's synthesized and routed pipe of r19.

A test is named by the testbench's run (``test=NAME``), with the part of the
run in parentheses, and a run of the flow by its run record (r01 to r08). A
row marked planned has no run that covers it yet. The LFSR script of the
reference model was run in full and printed LFSR POLY PASS.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Entry 77 holds flow A at 900,000. A 64-byte sample of flow B misses
       there and the count becomes 899,936, still A's. At an epoch start
       (floor 0) the pipe offered B's key with A's count and tag.
     - high
     - Only a hit or a replacement offers a candidate.
     - ``test=vote`` (a miss that only decrements): two keys on one index
       with different tags, list not full, list and history checked
   * - DR2
     - The largest product is below 2^30 - 1, so even the longest packet at
       the highest rate missed about one draw in 13,000, and intake was
       counted at I0, which cannot refuse.
     - high
     - A rate of all ones samples every congested descriptor, the sustained
       workload uses it, and ``intake_permille`` counts decisions at I4.
     - ``test=workload``, printing 1000, 1000 and 0
   * - DR3
     - An update writes entry E at the end of cycle 13 and the sweep reads E
       at the end of cycle 13. Four operations lie between them, outside a
       three-result window, and the sweep wrote the update's bytes away.
     - high
     - Forward the operations of the three previous cycles, updates and
       sweeps, up to six results.
     - ``test=vote`` (updates and sweeps on one entry): updates every 2 to 4
       cycles with the sweep running without a pause, entry checked against
       the model. The run does not count which distances and orders it met.
   * - DR4
     - With only intake clocked in idle, entries did not age, the cycle
       counter stopped while descriptors were counted, the last sample stayed
       in V1 to V5, and ``rst_n`` never reached flops behind a closed gate.
     - high
     - Valid bits run on ungated clocks, root-gate enables cover valid stages,
       non-empty buffers, sweep, clear and the registered reset, and counters,
       timers and the register file stay clocked.
     - ``test=idle``: one sample then idle, ``rst_n`` during idle, and an
       idle window of 2,400 cycles at a sweep period of 700
   * - DR5
     - ``ARREADY`` set at edge 2 accepted a read at edge 4, the edge at which
       the register file reset. A pipe read cut by ``rst_n`` was never
       answered. A response finished during ``axi_rst_n`` survived it.
     - high
     - ``rst_n`` is registered into both domains, the slave stops accepting
       before the ``clk`` domain enters reset, every accepted access is
       answered (SLVERR if cut), and ``axi_rst_n`` clears the ``clk`` side of
       the handshake.
     - ``test=reset``: ``rst_n`` in every cycle of a pipe register read with
       ``RREADY`` low, ``axi_rst_n`` in mid-transaction, and an access in the
       first cycle after each reset ends
   * - DR6
     - Revision B could not be metal-only. An age flag taken before the
       forward select is wrong after a hit one cycle earlier, replacement
       wrote the remainder so B needed a 28-bit mux, and one spare gate with
       its detour (about 55 ps with LVT) exceeded the 40 ps reserved.
     - high
     - Replace with the length as the new count, form ``vote_stale`` from the
       forwarded tag and age, keep ``vote_stale`` and ``vote_replace`` by
       name, close V4 with 80 ps at SS, and place 30 spare gates within 10 um
       of V4.
     - ``test=vote`` (stale misses): a miss on an entry of age 15 one cycle
       after a hit on it. V4 slack 176.0 ps at SS and 34 spare gates within
       10 um (r04, placed, estimate). Planned: revision B ECO stage and its
       sign-off.
   * - DR7
     - Idle standard-cell power came out at about 15.7% of full load, because
       I1 carried the key in every cycle and about 400 flops per pipe were
       clocked in idle.
     - high
     - Form the congested flag in I1 and let only congested descriptors move
       past it.
     - r08: 32.15% at TT on the synthesized pipe with a sweep period of 700
       cycles, against 15%, so not met. To be measured again over one
       realistic sweep period.
   * - DR8
     - A one-cycle ``clk`` response between ``axi_clk`` edges was lost and
       the read hung. A one-cycle ``axi_clk`` request was seen twice, and a
       doubled write-1-to-clear wiped a bit set in between.
     - medium
     - Every request and response between the domains is a toggle.
     - ``test=registers`` (response latency, odd and even) and ``test=epoch``
       (clear next to the set). The set-wins check is weak, because at the
       ports it cannot be told apart from one cycle of latency (r07).
   * - DR9
     - With one pop feeding the ring writer and the vote pipeline, eight ring
       reads at full sampling filled the FIFO and stalled the votes.
     - medium
     - The FIFO has separate read pointers for the ring writer and the vote
       pipeline.
     - ``test=ringload``: sustained runs with four and with twelve ring reads
       per pipe, updates and drops checked against the model
   * - DR10
     - A one-step LFSR followed a sample at a product of 2^20 with another
       with probability 0.5 instead of 1/1024.
     - medium
     - Advance the LFSR by a fixed XOR network between draws. The register
       and step count were changed again by R2-2.
     - ``model/lfsr_poly.py`` (passes), ``test=sampler`` (draws at 2^20):
       sample counts and gaps against the model
   * - DR11
     - The storage in the plan is about 7,500 flops and 3,800 um2 of cells,
       so a pipe of 80 um by 170 um started at 56.7% against the required 54%.
     - medium
     - The outline is set from the synthesis. With about 6,500 um2 of cells
       against the plan's 3,800 um2, the pipe is 113.2 um by 176.0 um at
       53.98% (r04). The die is 514.9 um by 222.5 um, with channels of
       11.23 um between pipes and 10.06 um beside the history column and a
       42.1 um band (r05).
     - floorplan check of utilization and channels, on the pipe (r02) and on
       the top (r05)
   * - DR12
     - Top ``clk`` leaves at about 400 ps against about 150 ps on a small
       ``axi_clk`` tree cost about 0.22 ns of hold padding per crossing bit
       at SS.
     - medium
     - ``axi_clk`` is balanced to the top's ``clk`` leaves within 30 ps.
     - planned: the project's skew script on the routed top
   * - DR13
     - With K = 16 and an epoch of 8 cycles, the next epoch overwrote shadow
       rows 8 to 15. One lap of the history at K = 16 and 4,096 ticks repeats
       the 16-bit stamp.
     - medium
     - An epoch end waits until the shadow is written, and every row carries
       an epoch sequence number.
     - ``test=epoch`` (epoch length 1) at K = 8
   * - DR14
     - A history select during the snapshot write returned the previous row,
       a candidate in the epoch-end cycle could be lost from both lists, and a
       clear and a set of ``EPOCH_DONE`` could meet.
     - medium
     - The history read waits and its write response is held until the row
       is staged, the candidate joins the new list, and the set wins.
     - ``test=epoch`` (history read during a snapshot, candidate at the epoch
       end, clear next to the set). The set-wins check is weak (r07).
   * - DR15
     - Counts weight packets by the square of their length, so 1 MB in
       1,500-byte packets outranks 10 MB in 64-byte packets.
     - medium
     - Not changed, because the vote policy is the customer's. The
       specification states the effect with a worked example.
     - ``test=sampler`` (byte weighting mix): the reference model and the RTL
       agree on such a mix
   * - DR16
     - Counts do not decay in revision A, so a heavy flow saturates at
       2^28 - 1, and once K entries are saturated no candidate passes the
       floor until the epoch ends.
     - medium
     - Not changed, because the policy is the customer's and revision B's
       stale replacement is the pending answer. The specification states how
       rates and epochs are chosen.
     - ``test=saturation``: K flows driven to saturation, list order checked
       against the model
   * - DR17
     - The sweep does not progress in a bank that updates use in every cycle.
     - low
     - Not changed. It progresses whenever that bank is free, and the
       specification states the rule.
     - ``test=vote`` (sweep held by a busy bank): one flow at full sampling,
       then a pause, ages checked
   * - DR18
     - A candidate that coalesced into the entry leaving in a grant cycle was
       lost, and ties after an update were undefined.
     - low
     - The candidate takes a new entry. The tie rule was changed by R2-1.
     - ``test=list`` (candidate for the departing index), in every pipe and
       every phase of the grant period
   * - DR19
     - The candidate buses from pipes 0 and 3 run about 140 um to the merge
       unit, and those from pipes 1 and 2 about 50 um.
     - low
     - The plan states it, and a flop at each end keeps every bus within one
       cycle. The placer keeps the band's logic in the west half of the band,
       next to the history and the AXI pins, so the buses of pipes 2 and 3
       run up to about 400 um. This is kept, because the list is copied into
       the shadow in one cycle and the merge and snapshot stay together.
     - placed timing of the top, +7.1 ps at SS with the candidate paths
       closing in one cycle (r05, estimate). Planned: routed timing.
   * - R2-1
     - A listed flow loses its entry to another flow and then replaces it
       with one sample's length. Its listed count falls, an entry that moves
       only up stays above lower counts, and the floor is no longer the
       lowest count.
     - high
     - An updated entry moves up or down to its sorted place, after every
       entry whose count is equal or higher.
     - ``test=list`` (listed flow moves down, also past six others): list
       order checked against the model
   * - R2-2
     - A 30-bit LFSR stepped 30 times per draw makes each draw a fixed linear
       function of the last. At a product of 2^20 the descriptor after a
       sample is sampled with probability 1/64, 16 times too often.
     - medium
     - A 64-bit LFSR with a dense primitive polynomial, advanced 64 steps per
       draw. The same rate is then (2^44 - 1)/(2^54 - 1), which is 1/1024.
     - ``model/lfsr_poly.py`` (exact counts, passes), ``test=sampler`` (draws
       at 2^20): sample counts and gaps against the model
   * - R2-3
     - At the top a pipe is one macro, and the top's locked macro power lists
       only fakeram_256x128. The IR-drop check saw 12 mW of macros and the
       top's cells, while the pipes' macros alone take
       4 x (4 x 4 + 4 x 3) = 112 mW, plus their cells.
     - high
     - Each ``ccs_pipe`` instance is counted at the top at 28 mW of macros
       plus the pipe's cell power under full sampling load, drawn at its M6
       supply pins, and the top mesh is sized for that load. The sign-off
       configuration of the top provides the pipe's power.
     - planned: the top's IR-drop check with the pipes' power
   * - R2-4
     - After an odd number of accesses, ``rst_n`` alone returns the register
       file's copy of the request toggle to 0 while the slave's stays 1, and
       the last write is performed again when the reset ends.
     - high
     - ``rst_n`` returns the slave's toggles to their reset values once the
       cut accesses are answered and before the register file leaves reset.
       ``rst_n`` is held low for at least 8 ``clk`` cycles.
     - ``test=reset`` (no replay after rst_n): ``rst_n`` after one to four
       accesses, the last a write of ``IRQ_ENABLE`` = 1, then ``IRQ_ENABLE``
       read back as 0
   * - RB1
     - On the routed pipe of r19 at SS, the ``count_within`` node arrives at
       909.3 ps and ``vote_stale`` at 977.0 ps. Gating the node with
       ``vote_stale`` by two spare NOR2, as first planned, leaves -12.8 ps at
       ``offer_tag[11]_reg`` before any wire, and about -52 ps with the wire
       to the nearest spares. An ECO may not resize anything, so this cannot
       be closed.
     - high
     - The node is gated with the age term ahead of ``vote_stale`` (the NAND
       of resident and age 15, at 774.4 ps) by a spare NAND2 and a second
       NAND2 as an inverter, which is revision B exactly because both loads
       already AND with the miss: +44.5 ps before wires. The specification
       gives arrival times for the V4 edit.
     - planned: the pipe's revision B ECO with its slack report and its own
       ``signoff run``; the same cone simulation found no mismatch against
       revision B on 3,000 vectors
   * - RB2
     - ``vote_replace`` is gone from the placed and routed pipe (the timing
       repair removes its buffer), so an ECO that looks it up by name finds
       nothing, and the spare cluster anchored on it and ``vote_stale`` stands
       19.8 to 26.4 um from the changed gates, where 30 should stand within
       10 um.
     - medium
     - The ECO finds the node by structure and stops if the pattern or the
       load counts differ. The specification states the distance as open until
       the cluster is anchored on the changed gates.
     - planned: the ECO's own assertions and the equivalence of revision B's
       netlist with its RTL; the spare distance in the next pipe build
   * - RB3
     - The interface said that a write of 1 to ``STATUS`` bit 0 one cycle or
       more before an epoch end sets nothing. With a snapshot held back for
       the previous epoch's rows, the snapshot is taken in the cycle of that
       epoch's ``epoch_done`` pulse, so ``HIST_OVERRUN`` is set.
     - low
     - The interface row now gives the held-snapshot case, as the
       specification already did.
     - planned: a trial in ``test=rev_b_overrun`` (a write of 1 to bit 0
       during the previous epoch's row writes, then a held snapshot)
   * - RB4
     - ``TOP_ID`` and ``TOP_PARAMS`` read the same in both revisions, so
       software cannot tell the steppings apart without side effects.
     - low
     - No third change without the customer's approval. The interface gives
       the probe (one epoch's overrun, then a write of 1 to bit 1) and its
       cost.
     - none needed for the function; the probe is ``test=rev_b_overrun``'s
       set and clear
