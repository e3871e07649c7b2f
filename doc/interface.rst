Vyatka-CCS interface
====================

This page gives what is seen at the ports and registers of ``ccs_top`` and
``ccs_pipe``: every port, every register, the bus protocols, the data formats,
and the outcome wherever two requests meet on one address or resource. A
testbench can be written from it and Vyatka-CCS specification alone. All
ports are synchronous to the clock named in their table, and every reset is
synchronous and active low.


Ports of ccs_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, at least 8 cycles low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, at least 2 ``axi_clk`` cycles low
   * - ``descP_valid``
     - in
     - 1
     - ``clk``
     - descriptor of pipe P (P = 0 to 3) present
   * - ``descP_key``
     - in
     - 104
     - ``clk``
     - flow key
   * - ``descP_length``
     - in
     - 14
     - ``clk``
     - packet length in bytes
   * - ``descP_depth``
     - in
     - 20
     - ``clk``
     - queue depth
   * - ``descP_queue``
     - in
     - 7
     - ``clk``
     - queue ID
   * - ``time_base``
     - in
     - 16
     - ``clk``
     - time base ticks
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data, OKAY or SLVERR
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - ``EPOCH_DONE`` and ``IRQ_ENABLE``, from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 49, 49
     - ``clk`` or ``axi_clk``
     - chains 10P to 10P + 9 of ``u_pipeP``, 40 to 47 top ``clk``, 48 top ``axi_clk``

There is no AWPROT or ARPROT. The RTL ties the top's own ``scan_out`` bits
[48:40] to 0, and the flow stitches the chains.


Ports of ccs_pipe
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the top's registered core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - ten chains
   * - ``desc_valid``, ``desc_key``, ``desc_length``, ``desc_depth``, ``desc_queue``
     - in
     - 1, 104, 14, 20, 7
     - descriptor from the die edge
   * - ``time_base``
     - in
     - 16
     - registered copy from the top, bits [9:0] used
   * - ``floor_count``
     - in
     - 28
     - floor broadcast
   * - ``cand_grant``
     - in
     - 1
     - candidate slot
   * - ``cand_valid``, ``cand_key``, ``cand_count``, ``cand_index``, ``cand_tag``, ``cand_queue``
     - out
     - 1, 104, 28, 9, 32, 7
     - candidate
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - configuration access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - configuration answer

Every pipe port except ``desc_*`` is captured by a flop right at the input and
driven by a flop right at the output, on both sides of the boundary.
``desc_*`` is captured by the I0 flops.


AXI4-Lite slave
---------------

The slave serves one access at a time. It takes a write only when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and then raises
``s_axi_awready`` and ``s_axi_wready`` together in one cycle. A write address
without its data, or data without its address, waits. When a complete write
and a read are both waiting, the write is taken first. The slave picks the
next access at an ``axi_clk`` edge from the VALIDs it sees there and raises
READY after that edge, so a write that becomes complete while
``s_axi_arready`` is already high waits for the next access. The next access
is taken only after the response of the last one has been accepted on B or R.
READY is never raised before its VALID, and the number of cycles from VALID to
READY and from the handshake to the response is not fixed.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - write with ``s_axi_wstrb`` other than ``4'hF``
     - SLVERR, nothing written
   * - address with bits [1:0] not 00
     - SLVERR, nothing written
   * - address outside the maps below
     - SLVERR
   * - write to a read-only top register
     - SLVERR, nothing written
   * - read in the broadcast window
     - SLVERR
   * - access cut by ``rst_n``
     - SLVERR, read data 0
   * - any other access
     - OKAY

A read answered with SLVERR returns ``s_axi_rdata`` = 0. Bits outside a
register's fields read 0, and writes to them are ignored. Addresses inside a
pipe window that the pipe does not map are answered OKAY, read as 0 and
ignore writes.


Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
     - Reset
   * - 0x0000
     - ``TOP_ID``
     - RO
     - ``32'h4343_5341``
     -
   * - 0x0004
     - ``TOP_PARAMS``
     - RO
     - [7:0] K, [23:16] history epochs, floor(256 / K)
     -
   * - 0x0008
     - ``STATUS``
     - RW1C
     - bit 0 ``EPOCH_DONE`` (write 1 to clear), bit 1 reserved (reads 0,
       revision B's history overrun), bit 2 ``SNAPSHOT_BUSY`` (RO)
     - 0
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - bit 0
     - 0
   * - 0x0010
     - ``EPOCH_LENGTH``
     - RW
     - [15:0] ``time_base`` ticks per epoch, 0 stops epochs
     - 0
   * - 0x0014
     - ``EPOCH_INFO``
     - RO
     - [31:16] sequence number of the last epoch written, [7:0] history slot
       it was written to
     - 0
   * - 0x0018
     - ``HIST_SELECT``
     - RW
     - [7:0] history row. A write stages that row into ``HIST_DATA``, and its
       write response is held until the row is staged.
     - 0
   * - 0x0020 to 0x003C
     - ``HIST_DATA0`` to ``HIST_DATA7``
     - RO
     - staged 256-bit row, ``HIST_DATA0`` = bits [31:0]
     - 0
   * - 0x0040
     - ``FLOOR``
     - RO
     - [27:0] current floor
     - 0
   * - 0x0044
     - ``LIST_COUNT``
     - RO
     - valid list entries
     - 0
   * - 0x1000 to 0x4FFF
     - pipe 0 to pipe 3 windows
     - as the pipe map
     - pipe P at 0x(P+1)000, ``cfg_addr`` = address bits [11:0]
     -
   * - 0x5000 to 0x5FFF
     - broadcast window
     - W
     - a write goes to all four pipes in the same cycle and is answered when
       all four have answered
     -

``irq`` is ``EPOCH_DONE`` and ``IRQ_ENABLE``, driven from an ``axi_clk`` flop.
``SNAPSHOT_BUSY`` is high from the cycle after an epoch end until the last row
of that epoch is written.


Pipe registers
--------------

The addresses are ``cfg_addr`` byte addresses, which are also the offsets in
each pipe window.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
     - Reset
   * - 0x000
     - ``PIPE_CTRL``
     - W, reads 0
     - bit 0 ``COPY``: copy every live counter into its copy in the same cycle
     -
   * - 0x004
     - ``PIPE_STATUS``
     - RO
     - bit 0 clear engine busy, bit 1 sweep pass running
     -
   * - 0x008
     - ``SEED_LO``
     - RW
     - LFSR seed bits [31:0], staged
     - 0
   * - 0x00C
     - ``SEED_HI``
     - RW
     - LFSR seed bits [63:32]. A write loads {``SEED_HI``, ``SEED_LO``} into
       the LFSR, and an all-zero seed loads 1.
     - 0
   * - 0x010
     - ``SWEEP_PERIOD``
     - RW
     - [23:0] cycles between sweep pass starts, 0 stops the sweep
     - 0
   * - 0x020 to 0x038
     - ``BAND_BOUND0`` to ``BAND_BOUND6``
     - RW
     - [19:0] depth boundary
     - 0
   * - 0x040 to 0x05C
     - ``RATE0`` to ``RATE7``
     - RW
     - [15:0] rate of band n
     - 0
   * - 0x080
     - ``RING_SELECT``
     - RW
     - [8:0] {queue[6:0], slot[1:0]}. A write reads that slot into
       ``RING_DATA`` and is answered when the data is staged.
     - 0
   * - 0x084
     - ``RING_INFO``
     - RO
     - [4:2] fill count (0 to 4), [1:0] write pointer, the slot that the
       queue's next sample is written to. Both belong to the selected queue
       and are captured with the ring read.
     - 0
   * - 0x090 to 0x09C
     - ``RING_DATA0`` to ``RING_DATA3``
     - RO
     - staged 128-bit ring sample, ``RING_DATA0`` = bits [31:0]
     - 0
   * - 0x0A0
     - ``VOTE_SELECT``
     - RW
     - [8:0] table index. A write reads that entry, as an update in the same
       slot would see it after forwarding, into ``VOTE_DATA`` and is answered
       when the data is staged.
     - 0
   * - 0x0A4
     - ``VOTE_DATA0``
     - RO
     - tag [31:0]
     - 0
   * - 0x0A8
     - ``VOTE_DATA1``
     - RO
     - {count[27:0], age[3:0]}
     - 0
   * - 0x100 to 0x2FC
     - ``THRESHOLD0`` to ``THRESHOLD127``
     - RW
     - [19:0] threshold of queue n
     - 0xFFFFF
   * - 0x300
     - ``DESCRIPTORS``
     - RO copy
     - valid descriptors taken at I0
     - 0
   * - 0x304
     - ``DECISIONS``
     - RO copy
     - congested descriptors that reached the I4 decision
     - 0
   * - 0x308
     - ``SAMPLES``
     - RO copy
     - samples pushed into the FIFO
     - 0
   * - 0x30C
     - ``SAMPLE_DROPS``
     - RO copy
     - samples dropped at a full FIFO
     - 0
   * - 0x310
     - ``CANDIDATES``
     - RO copy
     - candidates sent to the top
     - 0
   * - 0x314
     - ``CANDIDATE_DROPS``
     - RO copy
     - candidates dropped at a full buffer
     - 0
   * - 0x318
     - ``HITS``
     - RO copy
     - vote updates that hit
     - 0
   * - 0x31C
     - ``MISSES``
     - RO copy
     - vote updates that missed, replacing or not
     - 0
   * - 0x320
     - ``REPLACEMENTS``
     - RO copy
     - misses that replaced the entry
     - 0
   * - 0x324
     - ``STALE_MISSES``
     - RO copy
     - misses on a resident entry (count not 0) whose forwarded age is 15
     - 0
   * - 0x328
     - ``CYCLES``
     - RO copy
     - free-running ``clk`` cycle counter
     - 0

Every counter is 32 bits wide and wraps. With ``clk`` edges counted as in
Resets at the ports, ``CYCLES`` is 0 after edge 4 and counts every ``clk``
edge from edge 5. The first descriptor counted is the one captured at edge
133, and those captured up to edge 132 are ignored. Only the copies can be
read. Vote updates per cycle are ``HITS`` plus ``MISSES`` over ``CYCLES``. A
threshold write to a queue applies to descriptors whose I1 cycle follows it,
and boundary and rate writes to those whose I2 cycle follows it.


Configuration bus
-----------------

The top drives ``cfg_valid`` high for one cycle with ``cfg_write``,
``cfg_addr`` (byte address, bits [1:0] = 0) and ``cfg_wdata``, all from
flops. The pipe answers every access, read or write, with exactly one
``cfg_rvalid`` pulse of one cycle from a flop, with ``cfg_rdata`` (0 for a
write). The top issues the next access to that pipe only after the answer, so
each pipe has at most one access outstanding. Ordinary registers answer a
fixed few cycles after ``cfg_valid``. A ``RING_SELECT`` write is answered
once its data is staged. A ``VOTE_SELECT`` write is answered 7 ``clk`` cycles
after ``cfg_valid``, or 8 when an update uses its bank, whatever the traffic.
A read of an unmapped address
returns 0, and a write to one is ignored and still answered.


Candidates and floor
--------------------

The top's grant to pipe P is a one-cycle ``cand_grant`` pulse every four
cycles, with the pipes staggered so that at most one candidate reaches the top
in any cycle. The pipe registers ``cand_grant`` and then sends its oldest
waiting candidate as a one-cycle ``cand_valid`` from its output flops, or
nothing if none is waiting. The candidate fields hold their values between
candidates. ``floor_count`` is driven from a flop. It is the count of list
entry K when the list holds K entries, and 0 otherwise.


Data formats
------------

Ring sample
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:24]
     - key
   * - [23:10]
     - length
   * - [9:0]
     - time stamp, ``time_base[9:0]`` as sampled at the pins two ``clk``
       edges after the edge that captures the descriptor

The low macro of a pair holds bits [63:0] and the high macro [127:64]. Queues
0 to 63 use pair 0 and queues 64 to 127 pair 1, at macro address
{queue[5:0], slot[1:0]}. The write pointer of every queue starts at 0 after
reset and the fill count saturates at 4.

Vote entry and signature
~~~~~~~~~~~~~~~~~~~~~~~~

A vote entry is 64 bits: tag [63:32], count [31:4], age [3:0]. A count of 0
marks an empty entry.

The signature is a 41-bit CRC of the 104-bit key, with
``POLY = 41'h05A3C96E1D7`` (the generator's terms below x^41). The CRC starts
at 0 and takes the key from bit 103 down to bit 0. For each key bit b, the
feedback is ``key[b] ^ crc[40]``, and ``crc`` becomes ``{crc[39:0], 1'b0}``,
XORed with ``POLY`` when the feedback is 1. The index is ``sig[8:0]``, the tag
``sig[40:9]``, the bank ``index[8:7]`` and the bank address ``index[6:0]``.

Sample decision and LFSR
~~~~~~~~~~~~~~~~~~~~~~~~

For each valid descriptor:

* congested = depth > ``THRESHOLD[queue]``
* band = the number of i in 0 to 6 with depth >= ``BAND_BOUND[i]``, and rate =
  ``RATE[band]``
* for a congested descriptor a draw d is taken, and the descriptor is sampled
  when rate = 0xFFFF or d < length x rate (a 30-bit product)

The LFSR is a 64-bit Fibonacci register s. One step is
``fb = ^(s & LFSR_TAPS); s = {s[62:0], fb}``. A draw is ``d = s[29:0]``,
after which s advances by 64 steps. The register advances only when a draw is
taken. Its reset state is 1. ``LFSR_TAPS`` is ``64'hBE1D_BBA2_C679_0FA5``, the
dense primitive polynomial of degree 64 that the LFSR script of the reference
model selects and proves (bit i of ``LFSR_TAPS`` is the coefficient of
x^(63 - i)).

Vote update
~~~~~~~~~~~

An update reads entry e with forwarding and applies the sample's tag t and
length L:

.. list-table::
   :header-rows: 1

   * - Case
     - New entry
     - Candidate
   * - hit: e.count not 0 and e.tag = t
     - count min(e.count + L, 2^28 - 1), tag t, age 0
     - if the new count > floor
   * - miss with e.count <= L (empty included)
     - tag t, count L, age 0 (replacement)
     - if L > floor
   * - other miss
     - count e.count - L, tag and age kept
     - none

A miss is stale when e.count is not 0 and the forwarded e.age is 15. The sweep
sets age to min(age + 1, 15) and keeps count and tag.

Candidate and list entry
~~~~~~~~~~~~~~~~~~~~~~~~

A candidate carries key (104), count (28), index (9), tag (32) and queue (7).
A list entry adds the pipe number and matches on {pipe, index, tag}. Its
layout is bits [181:0] of the history row.

History row
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - pipe
   * - [10:2]
     - index
   * - [42:11]
     - tag
   * - [49:43]
     - queue
   * - [153:50]
     - key
   * - [181:154]
     - count
   * - [182]
     - valid, entry present
   * - [187:183]
     - rank, 0 for the highest count
   * - [203:188]
     - ``time_base`` stamp at the epoch end
   * - [219:204]
     - epoch sequence number
   * - [255:220]
     - zero

The low macro holds bits [127:0] and the high macro [255:128]. Rank r of the
epoch in history slot n is written at row n x K + r, with slots 0 to
floor(256 / K) - 1 used in a ring. Every rank is written, and a rank with no
entry has valid 0 and zero entry fields. The first epoch after ``rst_n`` is
written to slot 0 with sequence number 1. The sequence number wraps from
0xFFFF to 0.

Epochs
~~~~~~

An epoch ends when ``EPOCH_LENGTH`` is not 0 and
(``time_base`` - epoch start) mod 2^16 >= ``EPOCH_LENGTH``. The epoch start
follows ``time_base`` while ``EPOCH_LENGTH`` is 0 and is loaded with
``time_base`` at each epoch end. A new ``EPOCH_LENGTH`` is compared at once
with the time elapsed in the running epoch.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring read and ring write on one pair
     - The read takes the port and the ring writer waits one cycle. The
       staged slot and ``RING_INFO`` show exactly the samples that the ring
       writer took before the cycle in which the read took the port. At full
       sampling each such read costs one FIFO entry until sampling slows, and
       a seventh without a sampling gap drops a sample.
   * - ring read and ring write on different pairs
     - independent
   * - two updates of one entry, one to three cycles apart
     - each sees the previous result
   * - update and sweep of one entry
     - never in one cycle, because the sweep uses a bank that the update of
       that cycle does not. One to three cycles apart, in either order, each
       sees the other's result.
   * - ``VOTE_SELECT`` read and updates or sweep
     - The read takes the free-bank slot ahead of the sweep and returns the
       entry as an update in that slot would see it. Its request holds the
       vote pipeline's next sample in the FIFO for one cycle, so its bank is
       free of updates within two cycles. At full sampling each such read
       costs one FIFO entry until sampling slows, as a ring read does. A read
       that arrives during the clear after ``rst_n`` waits until the clear
       ends.
   * - candidate for an index already waiting in the buffer
     - replaces it in place, keeping its position
   * - candidate for the index leaving in the grant cycle
     - takes a new entry
   * - candidate at a buffer full of other indexes
     - dropped and counted in ``CANDIDATE_DROPS``
   * - candidate and epoch end in one cycle
     - A candidate that reaches the list in the epoch-end cycle joins the new
       list, and one that reached it earlier is in the ended epoch's
       snapshot. None is lost or listed twice.
   * - epoch end while the shadow is being written
     - waits until the last row is written
   * - ``HIST_SELECT`` read and snapshot write
     - The writer has the port first. A read that reaches the port while rows
       are being written waits until the last row is written and then returns
       the new row. A read that reaches it before the first row is written
       returns the row as it was. The write response waits for the staged row.
   * - ``EPOCH_DONE`` set and write-1-to-clear in one cycle
     - the set wins and the bit stays 1
   * - ``STATUS`` read and ``EPOCH_DONE`` set
     - order free, the read returns 0 or 1
   * - ``COPY`` and a counted event in one cycle
     - The copy takes each counter's value before that cycle's events, which
       appear in the next copy. A broadcast ``COPY`` copies all four pipes in
       the same cycle.
   * - ``SEED_HI`` load and a draw in one cycle
     - The load wins. That cycle's draw uses the old state, the advance is
       dropped, and the next draw is bits [29:0] of the loaded state.
   * - ``SWEEP_PERIOD`` write
     - The write does not stop a running pass. A new period is compared at
       once with the cycles since the last start fell due, during a pass or
       between passes. A start that fell due during a running pass is kept
       unless the new period is 0, which stops new passes. After a nonzero
       period is written to a stopped sweep (period 0 and no pass running),
       the first pass starts one period later.
   * - threshold, boundary or rate write and descriptors in flight
     - order free, as software cannot align a write with traffic
   * - complete write and read waiting at the slave in one cycle
     - the write is taken first, unless ``s_axi_arready`` is already high
       (see AXI4-Lite slave)
   * - a second access before the first is answered
     - not taken until the first response is accepted


Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` low while no access is open
     - READY falls after the first ``axi_clk`` edge that samples ``rst_n``
       low, so a handshake can still take place at that edge. It stays low
       until the end of the vote-table clear (see below). Descriptors are
       ignored and not counted until the pipes' 128-cycle clear ends.
   * - ``rst_n`` low while an accepted access waits for ``clk``
     - answered SLVERR with read data 0. A write cut this way may not take
       effect, and the register it addressed is reset anyway.
   * - ``rst_n`` low while a response waits on B or R
     - the response stays until it is accepted
   * - ``rst_n`` low after an odd number of accesses
     - the slave's toggles return to their reset values before the register
       file leaves reset, and no access is repeated
   * - first access after ``rst_n``
     - accepted in the first cycle that READY is high, and served normally
   * - ``axi_rst_n`` low in mid-transaction
     - the slave drops the access with no response. An access that the
       slave accepted up to the first ``axi_clk`` edge that samples
       ``axi_rst_n`` low takes effect (a write is written), and its response
       is discarded. The exceptions are a write refused for its strobes and
       an access that still waits behind ``clk`` work left by an earlier
       ``axi_rst_n``, which is dropped. Sampling and every core register go
       on unchanged.
   * - first access after ``axi_rst_n``
     - accepted as usual, and served after any ``clk`` work left from the cut
       access. A second ``axi_rst_n`` before it is served drops it.
   * - ``irq`` after ``axi_rst_n``
     - ``irq`` returns after the second ``axi_clk`` edge that samples
       ``axi_rst_n`` high, if ``EPOCH_DONE`` and ``IRQ_ENABLE`` are still set
   * - ``rst_n`` at a pipe in mid-access
     - the pipe drops the access, and the top, in reset at the same time,
       answers it SLVERR

Count the first ``clk`` edge that samples ``rst_n`` high as edge 0.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low at edge 0
and at the 162 ``clk`` edges that follow it, so the earliest handshake is at
edge 163. These 163 edges are edge 0 itself, 2 cycles of reset staging and
160 cycles for the vote-table clear. The latest edge at which READY rises is
not fixed, so a master must wait for READY rather than count cycles.


Revision B
----------

Revision B keeps every port, register and format above and changes two
behaviours. You tell the steppings apart by ``STATUS`` bit 1, which can only
be set in revision B, or by ``REPLACEMENTS`` counting a stale miss.

Stale replacement
~~~~~~~~~~~~~~~~~

The vote update of revision B adds one case to the table in Vote update. It
is decided on the forwarded entry e, so an age set by a sweep or an update
one to three cycles earlier counts.

.. list-table::
   :header-rows: 1

   * - Case
     - New entry
     - Candidate
   * - hit: e.count not 0 and e.tag = t
     - as revision A
     - as revision A
   * - stale miss: e.count not 0, e.tag not t, e.age = 15
     - tag t, count L, age 0 (replacement)
     - if L > floor
   * - miss with e.count <= L (empty included)
     - as revision A
     - as revision A
   * - other miss
     - as revision A
     - none

The counters keep their definitions. ``REPLACEMENTS`` now includes every
stale miss, so ``STALE_MISSES`` never exceeds it. A listed flow whose entry
is taken this way stays in the list with its last count until the epoch ends,
as it does after any replacement.

History overrun
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
     - Reset
   * - 0x0008
     - ``STATUS``
     - RW1C
     - bit 0 ``EPOCH_DONE``, bit 1 ``HIST_OVERRUN`` (write 1 to clear), bit 2
       ``SNAPSHOT_BUSY`` (RO)
     - 0

``HIST_OVERRUN`` is set when an epoch ends (the list is copied into the
shadow) while the previous epoch's ``EPOCH_DONE`` is still 1, or is being set
in that very cycle. The second case arises when an epoch end waits for the
previous epoch's rows, because the held snapshot is then taken in the cycle in
which that epoch's ``EPOCH_DONE`` is set. The flag stays set until software
writes 1 to bit 1. A write of 0 to bit 1 leaves it, and a write of 1 to bit 0
alone clears only ``EPOCH_DONE``, as in revision A. ``HIST_OVERRUN`` does not
drive ``irq``, and ``irq`` remains ``EPOCH_DONE`` and ``IRQ_ENABLE``.

``TOP_ID`` and ``TOP_PARAMS`` read the same in both revisions. Software that
must know the stepping can let one epoch end while ``EPOCH_DONE`` is still
set and read ``HIST_OVERRUN``, which stays 0 in revision A. The probe costs
one epoch's overrun and a write of 1 to bit 1 to clear it.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - epoch end and a write of 1 to bit 1 in one cycle, ``EPOCH_DONE`` set
     - the set wins, and ``HIST_OVERRUN`` stays 1
   * - epoch end and a write of 1 to bit 0 in one cycle
     - ``EPOCH_DONE`` is still 1 in that cycle, so ``HIST_OVERRUN`` is set
   * - write of 1 to bit 0 one cycle or more before the epoch end
     - nothing is set, unless the previous epoch's ``EPOCH_DONE`` is being
       set in the epoch-end cycle (a snapshot held back for the previous
       epoch's rows), which sets ``HIST_OVERRUN``
   * - ``STATUS`` read and ``HIST_OVERRUN`` set in one cycle
     - order free, the read returns 0 or 1 in bit 1

.. list-table::
   :header-rows: 1

   * - Reset
     - ``HIST_OVERRUN``
   * - ``rst_n``
     - cleared, with the rest of ``STATUS``
   * - ``axi_rst_n`` alone
     - kept, and the first read after the reset returns it
