Vyatka-CCS specification
========================

Vyatka-CCS is the congestion-culprit sampler of a 12.8 Tb/s switch. It
watches the dequeue descriptors of the switch's four egress pipes and finds
the flows that fill congested queues. Each pipe samples congested traffic in
proportion to bytes, keeps the last four samples of every queue, and votes
byte counts into a hashed table. Counts that pass the top-k floor go up to the
top band, which keeps a sorted list of the K heaviest flows, copies it into a
history memory at the end of every epoch, and serves software over AXI4-Lite.

The block is built in ASAP7 at 1.06 GHz as two levels. The pipe partition
(``ccs_pipe``) is hardened once and placed four times, and the top level
(``ccs_top``) holds the top band and the four pipes. The ports, registers and
data formats are given in Vyatka-CCS interface, and the chip-level view in
Vyatka-CCS integration notes.


Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells at synthesis
     - Macros
     - Signal layers
   * - ``ccs_pipe``
     - ``u_pipe0`` to ``u_pipe3``
     - about 43,000 each
     - 4 fakeram_256x64 (rings), 4 fakeregfile_128x64 (vote table)
     - M1 to M6
   * - ``ccs_top``
     - 1
     - about 18,000 of its own at K = 8
     - 2 fakeram_256x128 (history), 4 ``ccs_pipe``
     - M1 to M7

M8 and M9 carry only power. The pipe is instantiated with no parameter
override, so the four copies are one layout. The list depth K is a parameter
of ``ccs_top`` alone, and it is 8, the RTL's default. The cell counts and the
reasons for them are given in List depth K and cell count.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Logic
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 30 ps, 8 ps
     - pipes, merge, snapshot, register file
   * - ``axi_clk``
     - 1.886 ns (530 MHz)
     - 57 ps, 8 ps
     - AXI4-Lite slave and ``irq``

The chip's clock controller divides ``clk`` by two to make ``axi_clk``, with
rising edges aligned at the block's pins. Both are primary clocks in the SDC
with aligned waveforms, so every transfer between them is timed as a
synchronous single-period path. Nothing in the block is asynchronous and no
synchronizer is used.

Every request and response between the two domains is a toggle, a level
change that is held until the next transaction. A one-cycle ``clk`` pulse can
fall between two ``axi_clk`` edges and be lost, and a one-cycle ``axi_clk``
pulse is seen in two ``clk`` cycles and acted on twice.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``scan_en`` = 0
     - ``clk`` 0.943 ns, ``axi_clk`` 1.886 ns
   * - shift
     - ``scan_en`` = 1
     - both at 10 ns


Pipe partition
--------------

The pipe takes one descriptor per cycle with no backpressure, makes a sample
decision for every congested descriptor, and sustains one vote update per
cycle.

Intake and sample decision
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - Register the descriptor (valid, key, length, depth, queue) at the south
       pins, and the queue decoded into two one-hot groups (8 and 16 lines).
   * - I1
     - Read the queue's 20-bit threshold from a 128-entry flop array by the
       one-hot select and form the congested flag (depth above threshold).
   * - I2
     - Compare the depth with seven band boundaries, count the band, and
       select the band's 16-bit rate.
   * - I3
     - Form length times rate (30 bits, kept in carry-save form).
   * - I4
     - Compare the product with a 30-bit draw, and push a sample into the sample FIFO.

Only a congested descriptor moves past I1, so in idle the key waits in I0
alone. The threshold read is an AND-OR of the entries picked by the one-hot
select, so a new queue moves two select lines rather than whole mux levels.
With a binary select this read took 2.26 of the pipe's 4.00 mW of idle power
(r08). The band is the number of boundaries that the depth reaches or passes.
A descriptor is sampled when its band's rate is all ones, or when the draw is
below the product. The all-ones rule is needed because even the largest
product, (2^14 - 1)(2^16 - 1), is below 2^30 and would miss some draws. A draw is taken for every congested descriptor and the
LFSR holds still otherwise.

Draw LFSR
~~~~~~~~~

The draw comes from a 64-bit Fibonacci LFSR with a dense primitive
polynomial. A draw is the low 30 bits of the state, after which the state
advances by 64 steps through one fixed XOR network, so that every draw comes
from a fully renewed state. The polynomial and its tap constant are chosen and
proved primitive by the LFSR script of the reference model, which also checks
the stepped register against the polynomial.

A 30-bit LFSR does not serve, even when it is stepped 30 times per draw.
Its state is the whole draw, so the next draw is a fixed linear function of
the last one, and samples cluster. With x^30 + x^6 + x^4 + x + 1, 16,383 of
the 1,048,575 draws below 2^20 are followed by another draw below 2^20, so at
a product of 2^20 the descriptor after a sample is sampled with probability
1/64, 16 times too often. With the 64-bit register, 34 state bits that the
draw does not show feed the next draw, and the same rate is
(2^44 - 1)/(2^54 - 1), which is 1/1024. Both figures are exact counts printed
by the LFSR script of the reference model (``model/lfsr_poly.py``).

Sample FIFO and rings
~~~~~~~~~~~~~~~~~~~~~

A sample (key, length, queue and the 10-bit time stamp of its decision cycle)
is pushed into an 8-entry FIFO. The FIFO has two read pointers, one for the
ring writer and one for the vote pipeline, and an entry is freed when both
have taken it. The vote pipeline takes one sample per cycle, except in the
cycle in which a ``VOTE_SELECT`` read starts.
A sample that finds the FIFO full is dropped and counted.

Each queue keeps its last four samples in a ring of four slots. A 128-bit ring
sample is split across a low and a high fakeram_256x64. Queues 0 to 63 use one
pair and queues 64 to 127 the other. Write pointers and fill counts are flops.
A ring read, started by a write to ``RING_SELECT``, takes its pair's single
port for one cycle, and the ring writer waits for that cycle while the FIFO
absorbs the delay.

The FIFO depth is set by ring reads. At full sampling one entry is pushed and
one is freed in every cycle, so the FIFO holds one entry at the start of each
cycle. A ring read holds the ring writer for one cycle while pushes go on,
which adds one entry, and the entry is repaid only in a cycle with no push. A
push is refused when the FIFO is full at the start of its cycle, before that
cycle's reads. Eight entries therefore give six ring reads of headroom at full
sampling, one whole queue (four slots) with two to spare. The rule you work to
is that at full sampling every ring read costs one entry until sampling
slows, and a seventh ring read without a sampling gap drops a sample. A
``VOTE_SELECT`` read holds the vote pipeline for one cycle in the same way and
costs the vote pipeline's read pointer one entry. The FIFO is full when either
reader is a whole lap behind, so ring reads and ``VOTE_SELECT`` reads do not
add up: each kind has six reads of headroom.

Vote table
~~~~~~~~~~

The key is hashed to a 41-bit signature. Its low 9 bits are the table index
and its upper 32 bits the tag. Index bits [8:7] select one of four
fakeregfile_128x64 banks. Each entry holds a 32-bit tag, a 28-bit byte count
and a 4-bit age, and a count of zero marks an empty entry.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - V0
     - Register key, length and queue from the FIFO.
   * - V1
     - Hash, and register the bank address.
   * - V2
     - The bank captures the read address.
   * - V3
     - Register the bank's read data at its pins.
   * - V4
     - Forward select, tag compare, add or subtract, saturate, and register the result.
   * - V5
     - Write back. The bank captures the write.

An update reads at the end of V2 and writes at the end of V5, three cycles
later. The operations that write at the end of those three cycles are missing
from its read data, because the bank returns the old word when a read and a
write meet on one address. At most one update and one sweep write in each
cycle, so the results of up to six operations are forwarded by full 9-bit
index, newest first. An update to the same entry in the next cycle then sees
the previous sum. A window of three results loses an update once the sweep
runs, because a sweep that reads an entry in the cycle in which an update
writes it lies four operations behind that update.

The update policy is the customer's (revision A):

* A hit (count not zero and tags equal) adds the length, saturating at
  2^28 - 1, and returns the age to 0.
* A miss whose length is at least the count (an empty entry included) replaces
  the entry with the sample's tag, the length as its count, and age 0.
* Any other miss subtracts the length and keeps the tag and age.

A stale miss is a miss on a resident entry whose forwarded age is 15. The
stale term (net ``vote_stale``) is formed in V4 from the forwarded tag and age,
beside the replace select (net ``vote_replace``), and both nets keep their
names through synthesis. In revision A the stale term drives only the
``STALE_MISSES`` counter, which tells software how often revision B's
replacement would act.

Sweep and clear
~~~~~~~~~~~~~~~

Every ``SWEEP_PERIOD`` cycles a sweep pass starts, and if one is still
running the next starts as soon as it ends. A pass visits all 512 entries once
and adds one to each age, saturating at 15. In each cycle the sweep works on
one entry of a bank that the update of that cycle does not use, with a pointer
per bank and round robin over the free banks, so it never delays an update.
It has the same read to write-back distance as an update and shares the
forwarding. A ``VOTE_SELECT`` read uses the same free-bank slot, ahead of the
sweep. Its request holds the FIFO's next sample for one cycle, which reaches V1
two cycles later as a cycle with no update, so the read issues one or two
cycles after its request.

The sweep progresses in a bank only in cycles in which that bank is free of
updates. While one flow is sampled in every cycle its bank is never free, so
the pass stalls there and ages in that bank stop until sampling pauses.

A new ``SWEEP_PERIOD`` is compared at once with the cycles since the last
start fell due, during a pass or between passes. A start that fell due during
a running pass is kept unless the new period is 0, which stops new passes.
The write does not stop a running pass. After a nonzero period is written to a
stopped sweep (period 0 and no pass running), the first pass starts one
period later.

After ``rst_n`` the clear engine writes zeros to all four banks in parallel in
128 cycles. Descriptors are ignored, and not counted, during the reset and the
clear.

Candidates
~~~~~~~~~~

When a hit or a replacement leaves a count above the floor broadcast by the
top, the pipe offers the key, count, index, tag and queue as a candidate. A
miss that only subtracts offers nothing, because the entry still belongs to
another flow and the pipe has only the sample's key. The floor compare runs on
the registered V4 result, off the forwarding loop.

A buffer of four candidates coalesces by index, so a newer candidate for an
index that is already waiting replaces it in place. A candidate for the index
that leaves in the grant cycle takes a new entry. A candidate that finds the
buffer full with other indexes is dropped and counted, and its flow is offered
again at its next sample because its count still passes the floor. The top
grants each pipe one slot in four cycles on ``cand_grant``, and the pipe sends
its oldest candidate, or nothing, for each grant.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

Thresholds, band boundaries, rates, the LFSR seed and the sweep period are
written over the configuration bus. The pipe counts descriptors, sample
decisions, samples, sample drops, candidates, candidate drops, hits, misses,
replacements and stale misses, beside a free-running cycle counter. One
control write copies every counter into its readable copy in the same cycle,
so rates are measured exactly.


Top band
--------

Merge and list
~~~~~~~~~~~~~~

The top takes at most one candidate per cycle, from the pipe that holds the
slot, and registers it where it enters the band. The list holds K entries
sorted by count, highest first, each with its pipe, index, tag, queue, key and
count. An entry is matched on pipe, index and tag.

* A candidate that matches an entry replaces that entry's count, key and
  queue, and the entry moves up or down to its sorted place.
* Any other candidate is inserted if the list has room, or if its count is
  above the last entry's, which then leaves.
* An entry, updated or new, goes after every other entry whose count is equal
  or higher, so equal counts keep their order of arrival.

A listed count can fall, for example when another flow has taken the entry
and the listed flow later replaces it with the length of one sample. An
updated entry is therefore moved down as well as up, or the list loses its
order.

The floor is the last entry's count when the list is full and 0 otherwise. It
is registered before it is broadcast to the pipes.

Epochs and history
~~~~~~~~~~~~~~~~~~

An epoch ends when ``time_base`` has advanced by ``EPOCH_LENGTH`` ticks since
the epoch began, and a length of 0 stops epochs. At the end of an epoch the
list is copied into a shadow in one cycle and cleared, and a candidate in that
cycle joins the new list. The shadow is written into the history as K rows of
256 bits, one row per rank and one row per cycle, across both fakeram_256x128
at the same address. Each row carries the time base stamp of the epoch end and
a 16-bit epoch sequence number. The history holds floor(256 / K) epochs in a
ring. When the last row is written, ``EPOCH_DONE`` is set and ``irq`` rises if
it is enabled.

An epoch end that comes while the shadow is still being written waits until
its last row is written, so the shortest epoch is K + 2 cycles. The sequence
number tells software whether a stamp that repeats after a lap of the 16-bit
time base belongs to a new epoch.

Register file, AXI and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave (32-bit data, 16-bit address) runs on ``axi_clk`` and
passes each access to the register file on ``clk`` by toggle. Ring and history
reads are indirect: you write a select register and then read the staged row
as 32-bit words. A history read that meets a snapshot write waits for the
port, and the write response to ``HIST_SELECT`` is held until the row is
staged. Pipe registers are reached over each pipe's configuration bus. The
interrupt is driven from an ``axi_clk`` flop.


Throughput
----------

Every pipe takes one descriptor per cycle and sustains one vote update per
cycle, and samples are lost only at a full FIFO. The testbench's sustained
workload drives every pipe at one descriptor per cycle with every queue
congested and every rate all ones, makes no AXI access in a measured window of
at least 2,000 cycles, and measures with the counter copies. It prints
``intake_permille`` (sample decisions per cycle at I4, times 1000, lowest
pipe), ``update_permille`` (vote updates per cycle, times 1000, lowest pipe)
and ``sample_drops`` (all pipes), whose targets are 1000, 1000 and 0. The same
run gives the activity for the full-load power figure.


Vote policy in use
------------------

The policy is the customer's and is kept as written. Its effects below decide
how you program rates and epochs.

Counts weight packets by the square of their length. The draw samples a
packet with probability length times rate over 2^30, and a hit adds the length
again, so a flow's expected count is the rate over 2^30 times the sum of its
squared lengths. At a rate of 16,384:

.. list-table::
   :header-rows: 1

   * - Flow
     - Bytes
     - Packets
     - Expected samples
     - Expected count
   * - A
     - 1 MB in 1,500-byte packets
     - 667
     - 15.3
     - 22,900
   * - B
     - 10 MB in 64-byte packets
     - 156,250
     - 153
     - 9,770

Flow A outranks flow B by 2.3 to 1 although it sent a tenth of the bytes. The
list therefore ranks flows by bytes times packet length, and you compare only
flows of like packet sizes by their counts.

Counts do not decay in revision A. A count falls only through misses, so a
heavy flow that owns its entry grows until it saturates at 2^28 - 1, and the
count covers the whole time since the flow took the entry, not one epoch. Once
K list entries are saturated no candidate passes the floor until the epoch
ends. A flow of B bytes per second in packets of L bytes, sampled at rate R,
saturates after about 2^58 / (B x L x R) seconds. You choose each band's rate
so that this time is several epochs for the heaviest flow you expect in that
band. For example a 400 GB/s flow of 1,500-byte packets at a rate of 4,096
saturates after about 0.12 s. You choose the epoch length shorter than that
time so that a saturated list is frozen for at most part of one epoch.
``STALE_MISSES`` shows how often an old resident holds an index that new flows
are missing on.

The sweep ages entries only in banks that updates leave free (see Sweep and
clear). An age counts sweep passes that reached the entry, not time.


Resets
------

Resets are synchronous and active low. ``rst_n`` belongs to ``clk`` and
``axi_rst_n`` to ``axi_clk``. Each is registered where it enters, because the
kit's scan flops have no asynchronous reset. ``rst_n`` must be held low for at
least 8 ``clk`` cycles. No port accepts a transfer while the logic behind it
is in reset.

``rst_n`` alone:

* It is registered into both domains. The AXI slave drops ``AWREADY``,
  ``WREADY`` and ``ARREADY`` after the first ``axi_clk`` edge that samples
  ``rst_n`` low, and the ``clk`` domain enters reset at least two ``clk``
  cycles after ``rst_n`` is registered, so no access is accepted into logic in
  reset.
* Every accepted access is answered. An access whose ``clk`` work is cut by
  the reset is answered with SLVERR (read data 0), and a response already
  waiting on B or R stays until it is taken.
* Once the cut accesses are answered, and before the register file leaves
  reset, the slave's request and response toggles return to their reset
  values. Without this, after an odd number of accesses the slave's request
  toggle stays 1 while the register file's copy returns to 0, and the last
  write is performed again when the reset ends.
* Everything on ``clk`` returns to its reset value: every pipe register and
  counter, the LFSR (state 1), the FIFO, ring pointers and fill counts, the
  candidate buffer, the list and floor, the epoch timer, ``STATUS``,
  ``IRQ_ENABLE``, ``EPOCH_LENGTH`` and ``EPOCH_INFO``. The vote table is
  cleared by the clear engine. The ring and history macros keep their contents
  but fill counts and ``EPOCH_INFO`` show nothing written.
* During the reset and the clear every pipe ignores descriptors, and the slave
  keeps its READY outputs low until 160 ``clk`` cycles after the top's reset
  ends. The first access after that is accepted as usual.

Each pipe's ``rst_n`` comes from a top flop of its own and is registered again
at the pipe's input, so a pipe alone behaves as the ``clk`` domain above.

``axi_rst_n`` alone:

* The AXI slave resets. Its READY and VALID outputs and ``irq`` go low, and an
  access held in the slave is dropped without a response.
* ``axi_rst_n``, registered into ``clk``, clears the register file's side of
  the handshake so that no stale response survives. An access that the slave
  accepted up to the first ``axi_clk`` edge that samples ``axi_rst_n`` low
  takes effect in ``clk``, and its response is discarded. The exceptions are a
  write refused for its strobes and an access that still waits behind ``clk``
  work left by an earlier ``axi_rst_n``, which is dropped.
* Sampling goes on, and every core register keeps its value. ``irq`` returns
  after the second ``axi_clk`` edge that samples ``axi_rst_n`` high if
  ``EPOCH_DONE`` and ``IRQ_ENABLE`` are still set.


Clock gating and idle
---------------------

Gating has two tiers. Root gates cover whole units, and each root gate's
enable is computed from flops in its own level, with nothing crossing the row
unregistered. Synthesis then adds gates on register enables. Every gate is an
ICG behind the ``ccs_clock_gate`` wrapper, with its test enable on
``scan_en``. Valid bits and reset registers run on ungated clocks. A root
gate's enable covers every valid stage of its unit, a non-empty FIFO or
candidate buffer, a running sweep or clear, and the registered reset, so that
no work is stranded and a synchronous reset always reaches its flops.

Once the clock tree is built, a root gate sees its clock earlier than the flops
below it by the insertion delay of its subtree, up to about 250 ps at SS in
the trial trees (r06). Its enable must therefore settle early in the cycle.
The sampler, FIFO, ring, vote and list gates take their enables from flops
through one or two gates. Where a term would otherwise come from logic, the
unit registers it a cycle ahead in a hold register, which is set in the cycle
before the stages it stands for can be active and may stay set one cycle
longer. A gate can open a cycle early, because valid bits qualify the data
behind it, but it never opens late. The candidate buffer's gate still takes
``offer_valid``, which comes through the floor compare, and the threshold,
configuration and counter-copy gates take decoded configuration writes.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Enable
   * - ``u_intake.u_sampler_gate``
     - ``valid1``, ``sampler_hold`` (``valid2`` or ``valid3`` next cycle),
       ``seed_load``, reset
   * - ``u_intake.g_slot[0..1].u_slot_gate``
     - ``desc_valid`` and the slot pointer
   * - ``u_fifo.g_entry[0..7].u_entry_gate``
     - ``write_valid`` and the entry's registered open flag (write slot and
       FIFO not full)
   * - ``u_ring.u_ring_gate``
     - the FIFO's registered ``ring_valid``, ``read_request``, ``ring_hold``
       (a ring read in progress next cycle), reset
   * - ``u_vote.u_clock_gate``
     - the FIFO's registered ``vote_valid``, ``peek_request``, ``gate_hold``
       (reset, clear, sweep, pending peek or any valid stage next cycle)
   * - ``u_cand.u_clock_gate``
     - ``offer_valid``, any entry valid, reset
   * - ``u_merge.u_list_gate``
     - ``list_clear``, ``list_inputs`` (copies of the four ``cand_valid``
       inputs), ``list_hold`` (``compare_valid`` or ``update_valid`` next
       cycle), reset

The intake writes the descriptor's key, length, depth and queue into two
slots in turn, each behind its own gate. A descriptor therefore stays in I0 for
two cycles, and I2 loads a congested descriptor straight from its slot, which
``slot_select1`` names one-hot beside ``valid1``. The congested flag, which
takes most of the cycle, drives only these free-running flops and no gate. The
compare reads its own copy of the depth and the decoded queue. The FIFO keeps
its two non-empty flags and the entries' open flags as registers formed from
the next pointers, so they equal the pointer compares in every cycle. The
ring's per-queue counters take plain load enables behind the ring gate.

Idle means descriptors at full rate with no queue congested. In idle these are
clocked, and everything else is stopped:

.. list-table::
   :header-rows: 1

   * - Clocked in idle
     - Reason
   * - I0 (each slot every other cycle) and the threshold read and compare
     - a descriptor must be seen to find that it is not congested
   * - counters (descriptors and cycles count, the rest hold)
     - rates measured with the copies need both counters running
   * - sweep timer, and the sweep once per period
     - entries must age through a quiet spell
   * - epoch timer and snapshot control
     - epochs end on time whether or not traffic is congested
   * - register file and AXI slave
     - software access in idle

The key moves past I0 only for a congested descriptor. Clocking I1 with the
key in every cycle cost about 400 clocked flops per pipe and put idle
standard-cell power at about 15.7% of full load (an estimate from flop clock
pins), over the 15% target.

The idle figure is measured by the project's power script, with activity from
the testbench's ``test=idle`` and ``test=workload`` runs. The idle run takes
``+sweep_period=N``, and its measured window then covers exactly one sweep
period of N cycles. You must measure over one sweep period of the length that
software will program, because the share of the window in which the sweep
runs depends on the period.

The first measurement (r08) gave 32.15% at TT on the synthesized pipe
netlist, standard cells only and without a clock tree. The threshold read
took most of it. With the one-hot read and the band compares in I2 (r09) the
ratio is 11.3% at TT over one sweep period of 65,536 cycles (61.8 us, so an
entry unhit for about 0.93 ms reaches age 15), which is the period this
specification recommends. Over the testbench's own period of 700 cycles the
sweep runs for most of the window and the ratio is 18.6%. At SS it is 16.95%
with the recommended period, because cell leakage is then 0.61 of the 1.48 mW
idle figure. These figures come from netlists without a clock tree, scan
chains or wire parasitics, so they are estimates. The figure on the final
netlists is still to be made.


Floorplan
---------

Sizes
~~~~~

Areas assume 0.36 um2 per scan flop and 0.07 um2 per other cell. The pipe's
storage, counted group by group from the plan, is as follows. The synthesized
pipe has 8,884 flops (r04).

.. list-table::
   :header-rows: 1

   * - Group
     - Content
     - Flops
   * - Threshold array
     - 128 x 20
     - 2,560
   * - Intake I0 to I3
     - descriptor, band rate, product
     - 620
   * - Sampler registers and LFSR
     - boundaries 7 x 20, rates 8 x 16, seed 64, state 64
     - 400
   * - Sample FIFO
     - 8 x 135, pointers
     - 1,090
   * - Ring pointers
     - 128 x (2 + 3)
     - 640
   * - Ring and vote staging
     - selects, info, 128-bit sample, 64-bit entry
     - 220
   * - Vote pipeline V0 to V4
     - key, length, queue, index, tag, read data, result
     - 880
   * - Forwarding
     - two older results of update and sweep, 4 x 74
     - 300
   * - Sweep and clear
     - period, timer, bank pointers, clear address
     - 90
   * - Candidate buffer and port
     - 4 x 180, output 181, floor 28, grant
     - 930
   * - Counters and copies
     - 11 x 32 x 2
     - 700
   * - Configuration bus
     - 46 in, 33 out
     - 80
   * - Total
     -
     - about 8,500

The outline is set from the synthesized cell area, not from the plan's. The
plan counted about 7,500 flops and 22,000 cells, about 3,800 um2, and drew the
pipe at 82 um by 175 um. The synthesized pipe takes about 6,500 um2 of cells
(r04). The eight macros take 4 x 16.72 x 42.0 plus 4 x 8.36 x 33.6, which is
3,932 um2. At the required starting utilization of 54% the core needs
(6,500 + 3,932) / 0.54 = 19,300 um2. The height follows from the ring column,
4 x 42.0 = 168 um, with its margins, which gives a core 173.9 um tall (r02)
and about 111 um wide. With its edge margins the pipe is 113.2 um by 176.0 um
and starts at 53.98% (r04). The vote column is 4 x 33.6 = 134.4 um tall.

The top band is 42.1 um tall (r05). Its own logic at K = 8 has 18,123 cells and
5,181 flops at synthesis (r05) and takes about 3,100 um2 when placed (r05,
estimate). Its height is set by the candidate and floor buses that run along
it, not by its cells, which fill about a seventh of it. The two history macros
(16.72 um by 84.0 um each) stand at the west end of the die. Placing them in
the band would make it 92 um tall, and even without the west column the die
would grow by about 15% (estimate).

The die is 514.9 um by 222.5 um (r05). The row of pipes is
4 x 113.2 + 3 x 11.23 = 486.5 um wide, and the history column (16.72 um), its
10.06 um channel and the edge margins take the other 28.4 um. The height is
the pipes' 176.0 um, the 4.32 um strip below them for the descriptor port
buffers, and the 42.1 um band. Both channel widths are within the 12 um limit.

Pipe floorplan
~~~~~~~~~~~~~~

The four ring macros stand in a column on the pipe's west edge, flipped so
that their pins face east. The four vote banks stand in a column on the east
edge, unflipped, with their pins facing west, and the vote pipeline sits
directly west of them. Intake, the threshold array and the sampler sit at the
south under the descriptor pins. The FIFO and hash sit mid-height, and the
candidate buffer and boundary flops sit at the north edge. Descriptor pins are
on the south edge and every other pin is on the north edge, on M5.

The threshold array is laid out by entry. Each entry's clock gate and its 20
registers form one block of 3 by 7 slots (4.05 um by 1.89 um), with the gate
in the middle and bit b in the same slot of every block, and the 128 blocks
stand on a grid of 8 columns by 16 rows, one column for each value of the
queue's low three bits. The grid covers the box that a first global placement
gives the array, and the rest of the design is then placed again around the
blocks. Each gate (``ICGx4``) drives its registers without a clock tree, and
their gated net is routed on the signal layers. Left to the placer, the array
came out by bit, each entry's registers spread over about 100 um, so that
without a tree under the gates the entries' clock slew was 489.6 ps at TT
(r19), and with a tree under each gate the array's patch did not route (r16,
r20).

Macros are never rotated, because their pins and power stripes are on M4,
which is horizontal. Every macro input has a 50 ps hold requirement, so the
cell area next to each macro's pin edge is kept below about 60% to leave room
for hold buffers. The vote banks' write mask is tied high.

Die floorplan
~~~~~~~~~~~~~

The sketch below is not to scale. Heights are in um from the south edge.

::

          west                                                      east
  222.5  +---------------------------------------------------------------+
         | AXI pins, irq     time_base, clocks, resets       scan ports  |
         | register file, merge, list,                                   |
         | floor, snapshot                                               |
  180.4  +------+-----------+--+-----------+--+-----------+--+-----------+
         | hist |  u_pipe0  |  |  u_pipe1  |  |  u_pipe2  |  |  u_pipe3  |
         | low  |           |  |           |  |           |  |           |
         |------|   113.2   |  |           |  |           |  |           |
         | hist |  x 176.0  |  |           |  |           |  |           |
         | high |           |  |           |  |           |  |           |
    4.3  +------+-----------+--+-----------+--+-----------+--+-----------+
         |  descriptor port buffers, desc0_ to desc3_ pins on the edge   |
      0  +---------------------------------------------------------------+

The pipes stand in a row along the south edge, pipe 0 in the west, each under
its own descriptor pins. The channels are 11.23 um between pipes and 10.06 um
beside the history column (r05). The history macros are written once per epoch
and read only by software, so theirs is the path that is made long. The AXI
pins and ``irq`` are on the north edge at the west, near the register file and
the history. ``time_base``, the clocks and the resets are at the north centre,
and the scan ports at the north east.

The plan put the merge unit and the list above the boundary between pipes 1
and 2. The placer keeps the band's logic (merge, snapshot and register file)
in the west half of the band instead, next to the history macros and the AXI
pins (r05), and this placement is kept as a deviation from the plan. At an
epoch end the list is copied into the shadow in one cycle, which favours
keeping the merge and the snapshot together, and the snapshot writes the
history at the west end. The candidate buses of pipes 2 and 3 are therefore
longer than planned (see Candidate buses).


Timing budgets
--------------

Pipe port budgets
~~~~~~~~~~~~~~~~~

Every pipe port except the descriptors is driven by a flop and captured by a
flop on both sides of the boundary, so a path crosses the row in one full
cycle. The pipe's budgets are derived from the top's and are not locked.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Derivation
   * - ``desc_*`` inputs
     - 0.450 ns
     - the top's 0.400 ns plus about 50 ps in the top's port buffer in the strip
   * - other inputs
     - 0.500 ns
     - top flop clock-to-output plus up to 140 um of buffered wire
   * - all outputs
     - 0.500 ns
     - up to 140 um of wire plus the top flop's setup
   * - shift mode
     - 3.0 ns in and out
     - as the top
   * - driver, load
     - BUFx4_ASAP7_75t_R, 5 fF
     -

``clk`` is 0.943 ns with 30 ps setup and 8 ps hold uncertainty, and the
derates are 5%, early and late, on cells and nets. All delays count from the
mean clock arrival at the registers. The pipe keeps 0.463 ns from a
descriptor pin to I0 and 0.413 ns on every other port path.

Candidate buses
~~~~~~~~~~~~~~~

The candidate buses and the floor broadcast are not of equal length. The plan
put the merge unit above the boundary between pipes 1 and 2, where the buses
from pipes 1 and 2 would run about 50 um and those from pipes 0 and 3 about
140 um. With the band's logic in the west half of the band (see Die
floorplan), the buses of pipes 2 and 3 run up to about 400 um. A flop at each
end keeps every bus within one cycle. The pipe's 0.5 ns port budgets were
derived for 140 um and are not changed, because the longer wire lies in the
top, between the pipe's boundary flop and the band's input flop, where the
top's own timing covers it. The candidate paths close in one cycle at
placement (r05).

Placed timing
~~~~~~~~~~~~~

At placement, with ideal clocks, the pipe of the frozen RTL has +18.1 ps of
setup slack at SS (r12) and the top -24.3 ps, on one AXI read path across the
clock domains (r13). These figures are estimates, because the clocks are ideal
and the top rests on the pipe's placed views and the typical-only fakeram
models.

Trial clock trees on the pipe (r06, r11) showed that the sampler's root-gate
enable did not fit in a cycle once the tree was built, because a gate at the
root sees its clock early by its subtree's insertion. With every root gate's
enable taken from registers (see Clock gating and idle), the pipe meets +3.9 ps
of setup at SS and +6.4 ps of hold at FF after the tree and repair (r12).
Neither level has finished detailed routing yet (r13).

V4 result register
~~~~~~~~~~~~~~~~~~

Revision A closes the V4 result register with at least 80 ps of setup slack
at SS. Revision B's replacement adds one spare OR2 in the replace decision, and
one spare gate with its detour costs about 55 ps with LVT cells and more with
RVT (estimate), which leaves about 25 ps for the change in extraction after the
edit. If the edit needs two spare NOR2 in series (see Gate-level changes), the
second gate and detour are not covered by this margin. At placement the V4 result registers have 176.0 ps of setup slack at SS
(r04, estimate with ideal clocks).


Power grid and IR drop
----------------------

Within a pipe, M1 and M2 follow the rows, and M5 and M6 straps cross every
macro at least twice. The pipe's supply pins are its M6 straps. The top adds
M7 straps over the pipes and an M8 and M9 mesh fed from the chip's bump
array.

The 3% static drop is shared between the levels, because their drops add:
1.0% inside a pipe and 2.0% in the top. Macro power is taken as 4 mW per
fakeram_256x64, 3 mW per fakeregfile_128x64 and 6 mW per fakeram_256x128,
which is 28 mW of macros per pipe and 12 mW in the top.

At the top each pipe is one hardened macro. Each ``ccs_pipe`` instance is
counted there at 28 mW of macros plus the pipe's standard-cell power under
full sampling load, drawn at its M6 supply pins, and the top mesh is sized for
that load, 12 mW plus 4 x (28 mW + pipe cell power) plus the top's own cells.
A top check that sees only its 12 mW of history macros and its own cells
leaves out at least 4 x (4 x 4 + 4 x 3) = 112 mW of the pipes' macros. Note
that the top's locked limits list only fakeram_256x128 under macro power and
omit ``ccs_pipe``. The pipe's load in the top's IR-drop check therefore comes
from the top's own sign-off configuration, where the power of a hardened block
defaults to its own run's figure. That run must take the pipe's power under
the sustained workload with its 28 mW of macros, and the top's configuration
must not set a lower figure.


Scan
----

The design has full scan, with every flop on a chain, and chains never mix
clocks. A chain holds at most 1,000 flops. Each pipe has ten chains, on
``scan_in`` and ``scan_out`` [9:0], because with its spare flops a pipe has
about 9,100 scan flops (8,884 flops at synthesis in r04), more than eight
chains can hold.

The top carries 49 chains, and chains are not joined across partitions:

* chains 10p to 10p + 9 go straight to ``u_pipe<p>``,
* chains 40 to 47 are the top's own ``clk`` chains,
* chain 48 is its ``axi_clk`` chain.

The RTL ties the top's own scan outputs to 0 and the flow stitches the chains.
In shift mode ``scan_en`` is 1, both clocks run at 10 ns, and every ICG is held
open by its test enable.


Spare cells and revision B
--------------------------

Spare cells take at least 3% of the final cell area at each level, spread on
a regular grid. The flow sizes them at 3.6% of the logic area at placement,
because the clock tree and hold repair add about a tenth to the cell area, and
the spares must stay at or above 3% after both. The placed runs r04 and r05
were made before this sizing, with spares at 3% of the logic area. Spares
include flops on the existing clock leaves and in the scan chains, with inputs
tied and outputs free. In the pipe at least 30 spare OR2, AO22, NAND2 and NOR2
cells must stand within 10 um of the gates that revision B changes. The ECO
cluster is placed at the cells on ``vote_stale``, which lie about 20 um from
those gates in r19, so that its 36 cells stand 19.8 to 26.4 um from them, and
only the grid's clusters give 24 within 10 um. This is open until the cluster
is anchored on the changed gates themselves. In the top, spares stand
near the status register and the interrupt logic.

``STATUS`` bit 1 is reserved in revision A and reads 0. Synthesis keeps
``vote_stale`` and ``vote_replace`` in the pipe by name, but the placement's
timing repair removes the buffer on ``vote_replace``, so that the net is gone
from the placed and routed pipe (r19, r23) and only ``vote_stale`` is found by
name there. The RTL marks ``snapshot_taken`` in the top to be kept. The ``EPOCH_DONE`` flop and the
snapshot's ``epoch_done`` flop are found by the register names that synthesis
gives them. The ``STATUS`` write strobe is not a named net in revision A, so
the ECO finds it inside the logic of the ``EPOCH_DONE`` clear.

Revision B makes two changes, which await the customer's approval of the
culprit policy. Both revisions ship.

* Replacement of an old resident: a miss on a resident of age 15 replaces it
  at once, otherwise it subtracts as before. In the RTL this is one OR of
  ``vote_stale`` into ``vote_replace``. A replacement already writes the
  length as the new count, so nothing else changes. In the netlist the OR
  goes on the ``count_within`` node (see Gate-level changes).
* History overrun: ``STATUS`` bit 1 is a sticky flag, set in an epoch-end
  cycle in which ``EPOCH_DONE`` from the previous epoch is still set or is
  being set, and cleared by a write of 1 to bit 1. Where a set and a clear
  meet, the set wins. The edit uses a spare flop on an ungated ``clk`` leaf
  near the status register and spare gates for its set, clear and read path.

Only metal and via masks change. No instance is added, moved or resized, the
clock tree stays as in revision A, and the front-end layers match. Each change
is a script on revision A's routed database, equivalent to the changed RTL,
and is signed off again with the same limits.


Revision B
----------

Revision A's RTL and testbench stay as they are, because A's layout is built
from them. Revision B's function is kept as two patches, ``eco/rtl.patch`` and
``eco/tb.patch``, which ``make rev-b-rtl`` applies to a copy of ``rtl/`` and
``tb/`` under the build folder. ``eco/README.rst`` says how you build and test
that copy.

Stale replacement
~~~~~~~~~~~~~~~~~

A miss on a resident whose forwarded age is 15 replaces it at once with the
sample's tag, the length as its count, and age 0. Every other miss acts as in
revision A. In the RTL the stale term is ORed into the replace select:

::

  vote_replace = (~vote_hit & count_within) | vote_stale

``vote_stale`` already contains ``~vote_hit``, so this is one OR2. The rest
follows from ``vote_replace`` as revision A built it. The result mux writes
{tag, length, 0}, the decrement is decoded as neither hit nor replace and
turns off, the forwarded resident flag follows the new count, the candidate
is offered, and ``REPLACEMENTS`` counts the miss. ``STALE_MISSES`` keeps its
definition, and every stale miss is now also a replacement.

The age that decides is the forwarded one, so a sweep or an update in the
three cycles before counts. The cases below are worked on a resident of count
16,000 and a miss of length 700 by another flow. Distances are from the cycle
in which the sweep reads the entry (its V2 cycle) to the V2 cycle of the miss.

.. list-table::
   :header-rows: 1

   * - Case
     - Entry after
     - Counted
     - Candidate
   * - miss, age 15 from the bank
     - newcomer, 700, age 0
     - miss, replacement, stale miss
     - newcomer at 700, if above the floor
   * - miss, age 14
     - resident, 15,300, age 14
     - miss
     - none
   * - sweep takes the age to 15, miss 1, 2 or 3 cycles later
     - newcomer, 700, age 0 (the sweep's result is forwarded)
     - miss, replacement, stale miss
     - newcomer at 700
   * - miss 4 or more cycles after that sweep
     - newcomer, 700, age 0 (the bank holds age 15)
     - miss, replacement, stale miss
     - newcomer at 700
   * - miss 0 to 2 cycles before that sweep
     - resident, 15,300, age 15 (the sweep ages the miss's result)
     - miss
     - none
   * - two misses in a row at age 15, the second of length 300
     - newcomer, 400, age 0 (the second sees age 0 and subtracts)
     - two misses, one replacement, one stale miss
     - newcomer at 700, once
   * - stale replacement, then a hit by the newcomer
     - newcomer, 1,400, age 0
     - miss, replacement, stale miss, hit
     - newcomer at 700, then at 1,400
   * - hit at age 15, then a miss of length 40 in the next cycle
     - resident, count + length - 40, age 0
     - hit, miss
     - resident, for the hit only

In the same cycle the sweep never reads the bank that the update reads, so a
miss in the sweep's cycle moves the sweep to another bank and the entry is
swept a few cycles after the miss. A stale term taken from the bank's read
data instead of the forwarded entry would subtract at distances 1 to 3 and
replace only at 4, which the cycle-exact vote bench shows.

A flow that a stale replacement removes stays in the top's list with its last
count until the epoch ends, because the newcomer's candidate carries another
tag. This is the same as after any replacement in revision A.

The OR sits in the V4 loop, between the forwarded age and the result
register. Its cost against the 80 ps that revision A keeps there is given in
V4 result register.

History overrun
~~~~~~~~~~~~~~~

``HIST_OVERRUN`` (``STATUS`` bit 1) is one flop in the register file. It is
set when ``snapshot_taken`` is high while ``EPOCH_DONE`` is 1 or the
snapshot's ``epoch_done`` pulse is high, and it is cleared by a write of 1 to
bit 1, with the same strobe as the ``EPOCH_DONE`` clear. The set wins over a
clear in the same cycle, so no overrun is lost. The ``epoch_done`` term covers
an epoch end that waits for the writer. Its snapshot is taken in the first
cycle after the last row is written, which is the cycle of the previous
epoch's ``epoch_done`` pulse, one cycle before ``EPOCH_DONE`` shows it. With
``EPOCH_DONE`` alone that overrun would go unflagged.

The flop must be clocked in every cycle with a snapshot and in every cycle
with a ``STATUS`` write. It therefore takes ``clk`` with no gate. The clock
gates that could stop it are the snapshot's shadow, writer and read gates,
the merge's list gate, and the gates that synthesis puts on the register
file's load enables of eight or more flops (``EPOCH_LENGTH``, ``HIST_SELECT``
and the configuration bus registers). Each of these opens only for its own
loads, so a flop behind one of them would miss either the snapshot or the
write. ``axi_clk`` leaves are also wrong, because the set and the clear are
``clk`` signals.

.. list-table::
   :header-rows: 1

   * - Case
     - ``HIST_OVERRUN``
     - ``EPOCH_DONE``
   * - epoch end, ``EPOCH_DONE`` clear
     - 0
     - 1 when the epoch is written
   * - epoch end, ``EPOCH_DONE`` still set
     - 1
     - 1
   * - write 1, then 0, then 0xFFFFFFFD
     - kept
     - 0
   * - write 2
     - 0
     - kept
   * - write 3 one cycle or more before the snapshot, ``EPOCH_DONE`` set
     - 0
     - 0, then 1 when the epoch is written
   * - write 3 in the snapshot's cycle, ``EPOCH_DONE`` set
     - 1 (the set wins)
     - 0, then 1 when the epoch is written
   * - write 3 after the snapshot, before the epoch is written
     - 0
     - 0, then 1 when the epoch is written
   * - write 3 after the epoch is written
     - 0
     - 0
   * - epoch end that waits for the previous epoch's rows, ``EPOCH_DONE`` clear
     - 1
     - 1
   * - ``rst_n``
     - 0
     - 0
   * - ``axi_rst_n`` alone
     - kept
     - kept

Gate-level changes
~~~~~~~~~~~~~~~~~~

In the RTL, ``count_within`` appears only inside ``vote_replace``, and
``vote_stale`` already contains ``~vote_hit``. Revision B is therefore
revision A with ``count_within`` replaced by ``count_within | vote_stale``,
and one OR2 at the node that forms ``count_within`` is the whole edit,
provided every load of that node takes the OR's output.

One OR2 on the named net ``vote_replace`` is not enough, because synthesis
keeps the net but not its use. In the synthesized pipe, ``vote_replace`` has 9
loads, its unbuffered driver 8 more, and the decrement is decoded by its own
AND3 from the hit term and the two terms that form ``~count_within``. That
AND3 feeds the tag-select and candidate tree. An OR2 on ``vote_replace``
alone then writes the old tag with a mixed count and offers no candidate.
The ECO has to find the ``count_within`` node in the final netlist (in the
synthesized pipe, ``~count_within`` is the AND of an OR2 and an OR4 that feed
only the AOI21 before ``vote_replace`` and the decrement's AND3) and gate it.
Gating it with ``vote_stale`` itself misses setup: on the routed pipe of r19
at SS the node arrives at 909.3 ps and ``vote_stale`` at 977.0 ps, so two
spare NOR2 there leave -12.8 ps without wires. The edit therefore uses the
age term ahead of ``vote_stale``, the NAND of resident and age 15, which
arrives at 774.4 ps: a spare NAND2 of the OR2's output with it and a second
NAND2 as an inverter, driving the AND3 and the AOI21. Both loads already AND
with the miss, so this is revision B exactly, with +44.5 ps of slack before
wires. The ECO must find these cells by structure and stop when the pattern
differs. The
equivalence of the edited netlist with revision B's RTL then decides, and
``eco/README.rst`` gives the simulation that backs this reading.

In the top, one spare flop and about six spare gates are used: the OR of the
two ``EPOCH_DONE`` terms and its AND with ``snapshot_taken``, the NAND of the
``STATUS`` write strobe with write data bit 1, the hold and set term, the AND
with the core reset, and the term that puts the flag into read data bit 1 when
``STATUS`` is selected. The spare flops give only QN, so the flag can be kept
inverted to save an inverter. These counts are estimates from the RTL and not
from revision A's netlist.


RTL freeze
----------

The RTL is frozen at commit ``b4ea994``, the first whose root clock gates all
take their enables from registers. A later change to the RTL needs a reason
from a report, a review or a failing test, which its commit and run record
name.

List depth K and cell count
---------------------------

K moves the size of the design more than anything else, and the throughput
does not depend on it. The merge and the snapshot grow by about 1,200 cells for
each step of K (r03). At first synthesis a pipe had 45,564 cells and 8,867
flops (r02), and the top had 29,924 cells of its own at K = 16 (r03). No K from
8 to 24 brings four pipes and the top near 104,000 cells, so K is 8, the
nearest, and this is the RTL's default. The history then holds
floor(256 / 8) = 32 epochs.

.. list-table:: Cell counts at first synthesis
   :header-rows: 1

   * - Level
     - Planned
     - Measured
     - Run
   * - ``ccs_pipe`` (each), lint-clean RTL
     - 22,000
     - 45,564
     - r02
   * - ``ccs_pipe`` (each), later netlist
     - 22,000
     - 42,742
     - r04
   * - ``ccs_top`` (own), K = 16
     - 16,000
     - 29,924
     - r03
   * - ``ccs_top`` (own), K = 8
     - not planned
     - 18,123
     - r05
   * - total (4 pipes and top), K = 8
     - 104,000
     - 189,091
     - r04, r05

The planned sizes are corrected to these counts: about 43,000 cells a pipe and
about 18,000 for the top's own logic at K = 8, about 190,000 in all. The
RTL of ``52ce8e2`` synthesizes to 43,214 cells a pipe and 18,348 for the top,
191,204 in all (r51). The design
is about 1.8 times the customer's estimate of 104,000 cells. No function was
cut and no logic was added to come closer to the estimate. Most of the
difference is in each pipe:

* The threshold array with its two 128:1 reads takes about 9,000 cells
  (estimate).
* Every flop is a scan flop of about 0.36 um2, and the pipe's 8,867 flops
  alone take 3,135 um2 (r02), about half of the 6,500 um2 that set the
  outline.
* The eleven counters and their readable copies hold about 700 flops (see
  Sizes) with their adders and read logic.
* The candidate buffer holds four entries of 180 bits and its output, about
  930 flops (see Sizes) with the coalescing compare.
